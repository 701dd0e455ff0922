#!/usr/bin/env bash
# Landing checks: function, placement, early sign-off and floorplan targets
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${NUM_CORES:-8}
placed=build/flow/results/asap7/island_cwb/base/3_place.odb
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
}

# The sign-off command exits 0 on PARTIAL, so its last line is read too.
signoff_step() {
    local config=$1
    local out=$2
    shift 2
    signoff run "$config" "$@" --out "$out" -j "$cores" | tee "$out.log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && tail -n 1 "$out.log" | grep -Eq '^SIGNOFF (PASS|PARTIAL)'
}

mkdir -p build/signoff build/floorplan_cases

# RTL, testbench, mutants and coverage. The locked goals include the die area, which only a
# whole run measures, so they are judged by make signoff; the bench itself fails below the
# specified update rate, above the lookup latency or on a fetch of a sequential line.
step function signoff_step signoff/island_cwb.toml build/signoff/ci_function --only lock,design,bench,mutants,coverage

# No control output unknown after the resets, in four states
step four_state tests/four_state/run.sh

# Fills offered through core resets in both clk_half phases, each transfer held by the block
step reset_fill tests/reset_fill/run.sh

# Synthesis, floorplan and placement; the placement checks stop the flow on an
# unconstrained endpoint, an SDC name that matches nothing, an illegal macro or
# an unconnected supply.
step place make place NUM_CORES="$cores"

# Constraints and taps on the placed database
step early signoff_step signoff/island_cwb.toml build/signoff/ci_early --early "$placed"

# Floorplan and scan targets, and the three bad inputs that must fail: a misplaced
# database, wrong settings, and a database that fills release 1.0's share of the
# core, judged as a final layout
step floorplan openroad -no_init -no_splash -python -exit tests/check_floorplan.py "$placed" ENTRIES=64
step floorplan_bad_database bash -c "openroad -no_init -no_splash -python -exit tests/cases/misplaced_floorplan.py $placed build/floorplan_cases/misplaced.odb && openroad -no_init -no_splash -python -exit tests/check_floorplan.py build/floorplan_cases/misplaced.odb --expect macro_orientation,pin_sides,scan_trees ENTRIES=64"
step floorplan_bad_settings openroad -no_init -no_splash -python -exit tests/check_floorplan.py "$placed" --config tests/cases/bad_floorplan_settings.mk --expect halos,routing_layers ENTRIES=64
step floorplan_bad_utilization bash -c "openroad -no_init -no_splash -python -exit tests/cases/release_1_0_utilization.py $placed build/floorplan_cases/release_1_0.odb && openroad -no_init -no_splash -python -exit tests/check_floorplan.py build/floorplan_cases/release_1_0.odb --final --expect utilization ENTRIES=64"

if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
