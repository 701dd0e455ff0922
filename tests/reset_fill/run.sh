#!/usr/bin/env bash
# Fills through core resets: each fill transferred is held, also at the first clk_half edge in reset
set -uo pipefail
cd "$(dirname "$0")/../.."

# Another RTL folder may be given, to show the check failing on a design without the repair.
rtl=${1:-rtl}
out=build/reset_fill
mkdir -p "$out"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$(ls "$flow_home"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)

iverilog -g2012 -DFUNCTIONAL -o "$out/reset_fill.vvp" -s reset_fill_bench \
    "$rtl"/*.sv sim/fakeregfile_64x64.sv $cells tests/reset_fill/reset_fill_bench.sv > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
    grep -m 10 -i error "$out/build.log"
    echo "RESET-FILL FAIL: the run does not build"
    exit 1
fi

vvp -n "$out/reset_fill.vvp" > "$out/run.log" 2>&1
grep -v 'finish called' "$out/run.log" | tail -n 8
grep -q "^RESET-FILL PASS$" "$out/run.log"
