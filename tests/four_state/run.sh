#!/usr/bin/env bash
# Four-state Icarus run of the RTL, and the same run without resets, which must fail
set -uo pipefail
cd "$(dirname "$0")/../.."

# An RTL folder other than rtl/ (the ECO's patched copy) may be given.
rtl=${1:-rtl}
out=build/four_state
if [ "$rtl" != rtl ]; then
    out=build/four_state/$(basename "$(dirname "$rtl")")
fi
mkdir -p "$out"
# The flow's own default when FLOW_HOME is not set, as in the Makefile
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$(ls "$flow_home"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)

iverilog -g2012 -DFUNCTIONAL -o "$out/four_state.vvp" -s island_cwb_four_state \
    "$rtl"/*.sv sim/fakeregfile_64x64.sv $cells tests/four_state/island_cwb_four_state.sv > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
    grep -m 10 -i error "$out/build.log"
    echo "FOUR-STATE FAIL: the run does not build"
    exit 1
fi

vvp -n "$out/four_state.vvp" > "$out/reset.log" 2>&1
vvp -n "$out/four_state.vvp" +skip_reset > "$out/skip_reset.log" 2>&1
grep -h "^FOUR-STATE" "$out/reset.log" "$out/skip_reset.log"

if ! grep -q "^FOUR-STATE PASS$" "$out/reset.log"; then
    echo "four-state run failed"
    exit 1
fi
if ! grep -q "^FOUR-STATE FAIL" "$out/skip_reset.log"; then
    echo "the run without resets did not fail, so the check sees nothing"
    exit 1
fi
echo "four-state check passed, and failed without resets as it must"
