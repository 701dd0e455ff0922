#!/usr/bin/env bash
# Full build to GDS, the sign-off command and the project's own checks of the final layout
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${NUM_CORES:-8}
variant=${FLOW_VARIANT:-base}
results=build/flow/results/asap7/island_cwb/$variant
reports=build/flow/reports/asap7/island_cwb/$variant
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

finish() {
    if [ "$failed" -ne 0 ]; then
        echo "failed: ${failures[*]}"
    fi
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit $?
}

# Only SIGNOFF PASS passes here; OPEN lists misses that are still pending.
signoff_step() {
    local name=$1
    shift
    local out=build/signoff/$name
    mkdir -p build/signoff
    signoff run signoff/$name.toml "$@" -j "$cores" --out "$out" | tee "$out.log"
    [ "${PIPESTATUS[0]}" -eq 0 ] && tail -n 1 "$out.log" | grep -q '^SIGNOFF PASS'
}

# Stages in order, each once for new inputs
step flow make place cts grt route eco final NUM_CORES="$cores" FLOW_VARIANT="$variant"
if [ "$failed" -ne 0 ]; then
    finish
fi

# Clock, hold-buffer and SLVT figures at SS, TT and FF, and a bad copy that must fail
step figures make corners REPORT_STAGE=6_final NUM_CORES="$cores" FLOW_VARIANT="$variant"
step block_figures python3 tests/check_block_figures.py \
    "$reports"/6_final_{slow,typical,fast}_figures.rpt
mkdir -p build/block_cases
step block_figures_bad bash -c "python3 tests/cases/bad_block_figures.py $reports/6_final_{slow,typical,fast}_figures.rpt build/block_cases && python3 tests/check_block_figures.py build/block_cases/{slow,typical,fast}_figures.rpt --expect insertion,crossing,hold_buffers"

# Utilization and the other floorplan targets on the final layout, and a copy of
# it that fills release 1.0's share of the core, which must fail utilization
step floorplan openroad -no_init -no_splash -python -exit tests/check_floorplan.py "$results/6_final.odb" --final ENTRIES=64
mkdir -p build/floorplan_cases
step floorplan_bad_utilization bash -c "openroad -no_init -no_splash -python -exit tests/cases/release_1_0_utilization.py $results/6_final.odb build/floorplan_cases/release_1_0_final.odb && openroad -no_init -no_splash -python -exit tests/check_floorplan.py build/floorplan_cases/release_1_0_final.odb --final --expect utilization ENTRIES=64"

# Scan shift through every chain of the final netlist
step scan_shift tests/scan_shift/run.sh --variant "$variant"

# No control output unknown after the resets
step four_state tests/four_state/run.sh

# Fills offered through core resets in both clk_half phases, each transfer held by the block
step reset_fill tests/reset_fill/run.sh

# Hand-off views and their checks, which sign-off compares with the committed ones
step views make views NUM_CORES="$cores" FLOW_VARIANT="$variant"

# The sign-off command
step signoff signoff_step island_cwb -D variant="$variant"

# Power by mode and corner on the final layout, and a run without the workload's activity, which must fail
step power_corners tests/power_corners.sh --variant "$variant" --signoff build/signoff/island_cwb --out build/power
mkdir -p build/power_cases
step power_corners_bad bash -c "tests/power_corners.sh --variant $variant --func-activity build/power_cases/missing_activity.tcl --out build/power_cases > build/power_cases/missing_activity.log 2>&1; status=\$?; cat build/power_cases/missing_activity.log; [ \$status -ne 0 ] && grep -q 'missing_activity.tcl is missing' build/power_cases/missing_activity.log"

finish
