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

# The ECO's build reads only release 1.1's routed database, so it runs beside that
# layout's own checks, and its steps are counted once it ends.
eco_build() {
    make eco1 NUM_CORES="$cores" > build/eco/eco1.log 2>&1
}

# Stages in order, each once for new inputs. The ECO's synthesis needs only its patched
# RTL, so it runs beside them.
mkdir -p build/eco
make eco1-synth NUM_CORES="$cores" > build/eco/eco1_synth.log 2>&1 &
eco_synth_pid=$!
step flow make place cts grt route eco final NUM_CORES="$cores" FLOW_VARIANT="$variant"
wait "$eco_synth_pid"
if [ "$failed" -ne 0 ]; then
    finish
fi
eco_build &
eco_pid=$!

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

# Hand-off views and their checks, which sign-off compares with the committed ones
step views make views NUM_CORES="$cores" FLOW_VARIANT="$variant"

# The sign-off command
step signoff signoff_step island_cwb -D variant="$variant"

# Functional ECO 1 on release 1.1's routed layout, and the same checks of its result
eco_wait() {
    wait "$eco_pid"
    local status=$?
    tail -n 40 build/eco/eco1.log
    return $status
}
step eco1 eco_wait
if [ "$failed" -ne 0 ]; then
    finish
fi
eco_results=build/flow/results/asap7/island_cwb/eco1
eco_reports=build/flow/reports/asap7/island_cwb/eco1
step eco1_figures make corners REPORT_STAGE=6_final NUM_CORES="$cores" FLOW_VARIANT=eco1
step eco1_block_figures python3 tests/check_block_figures.py \
    "$eco_reports"/6_final_{slow,typical,fast}_figures.rpt
step eco1_floorplan openroad -no_init -no_splash -python -exit tests/check_floorplan.py "$eco_results/6_final.odb" --final ENTRIES=64
step eco1_scan_shift tests/scan_shift/run.sh --variant eco1
step eco1_four_state tests/four_state/run.sh build/eco/src/rtl
step eco1_views make views NUM_CORES="$cores" FLOW_VARIANT=eco1 HANDOFF=build/handoff_eco1
step eco1_signoff signoff_step island_cwb_eco1

finish
