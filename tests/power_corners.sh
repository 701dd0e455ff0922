#!/usr/bin/env bash
# Power of the final layout by mode and corner: functional at SS, TT and FF, scan shift at TT
set -uo pipefail
cd "$(dirname "$0")/.."

variant=base
signoff_dir=build/signoff/island_cwb
out=build/power
func_activity=
shift_vcd=
shift_cycles=500

while [ $# -gt 0 ]; do
    case $1 in
        --variant) variant=$2 ;;
        --signoff) signoff_dir=$2 ;;
        --out) out=$2 ;;
        --func-activity) func_activity=$2 ;;
        --shift-vcd) shift_vcd=$2 ;;
        --shift-cycles) shift_cycles=$2 ;;
        *)
            echo "usage: $0 [--variant V] [--signoff DIR] [--out DIR] [--func-activity FILE] [--shift-vcd FILE] [--shift-cycles N]"
            exit 2
            ;;
    esac
    shift 2 || { echo "power_corners: $1 needs a value"; exit 2; }
done
func_activity=${func_activity:-$signoff_dir/activity/activity.tcl}
results=build/flow/results/asap7/island_cwb/$variant
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

fail() {
    echo "power_corners: $*"
    echo "POWER-CORNERS FAIL"
    exit 1
}

# Inputs
inputs=("$results/6_final.odb" "$results/6_final.v" "$func_activity" "$signoff_dir"/parasitics/{SS,TT,FF}.spef)
if [ -n "$shift_vcd" ]; then
    inputs+=("$shift_vcd")
fi
for file in "${inputs[@]}"; do
    [ -e "$file" ] || fail "$file is missing"
    [ -s "$file" ] || fail "$file is empty"
done
mkdir -p "$out"
rm -f "$out"/power_* "$out"/power.rst "$out"/power.tsv "$out"/scan_shift.*

# Liberty of each corner, as the flow reads them
orfs_list() {
    make --no-print-directory -C build/flow -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/config.mk" \
        WORK_HOME="$PWD/build/flow" FLOW_VARIANT="$variant" "print-$1" | sed -n "s/^$1: //p"
}
declare -A libraries
libraries[SS]=$(orfs_list SLOW_LIB_FILES)
libraries[TT]="$(orfs_list TC_NLDM_LIB_FILES) $(orfs_list ADDITIONAL_LIBS)"
libraries[FF]=$(orfs_list FAST_LIB_FILES)
for corner in SS TT FF; do
    [ -n "${libraries[$corner]// /}" ] || fail "the flow names no Liberty for $corner"
done

# Macro views
# OpenSTA propagates activity across no clock-to-output arc, and a macro without a
# sequential group is no register to it, so the read data and all it drives would keep
# no activity, annotated or not. Each macro is read from a copy whose clock-to-output
# arcs are combinational, with the same delay, slew and power tables.
mkdir -p "$out/liberty"
for macro in $(orfs_list ADDITIONAL_LIBS); do
    copy=$out/liberty/$(basename "$macro")
    arcs=$(grep -c "timing_type : rising_edge;" "$macro")
    [ "$arcs" -gt 0 ] || fail "$macro has no clock-to-output arc to make combinational"
    { echo "/* Written by tests/power_corners.sh from $macro, clock-to-output arcs made combinational: $arcs */"
      sed "s/timing_type : rising_edge;/timing_type : combinational;/" "$macro"; } > "$copy"
    for corner in SS TT FF; do
        libraries[$corner]=${libraries[$corner]//"$macro"/"$copy"}
    done
done

# One mode at one corner a session, since a session with several corners mixes them.
# Each is a single thread, and at most four run at once.
session() {
    local mode=$1 corner=$2 activity=$3
    local start=$SECONDS
    POWER_MODE=$mode POWER_CORNER=$corner POWER_ACTIVITY=$activity POWER_SCOPE=scan_shift_bench/dut \
        POWER_OUT=$out POWER_ODB=$results/6_final.odb POWER_SPEF=$signoff_dir/parasitics/$corner.spef \
        POWER_LIBS=${libraries[$corner]} \
        openroad -no_init -no_splash -threads 1 -exit flow/power_corners.tcl > "$out/power_${mode}_$corner.log" 2>&1
    local status=$?
    echo "$((SECONDS - start))" > "$out/power_${mode}_$corner.seconds"
    return $status
}

# Scan shift activity, from the simulation unless a VCD file is given
shift_run() {
    local start=$SECONDS
    if [ -z "$shift_vcd" ]; then
        shift_vcd=$out/scan_shift/shift.vcd
        python3 tests/scan_shift/scan_shift.py --variant "$variant" --out "$out/scan_shift" \
            --vcd "$shift_vcd" --vcd-cycles "$shift_cycles" > "$out/scan_shift.log" 2>&1
        echo "$((SECONDS - start))" > "$out/scan_shift.seconds"
        if ! grep -q "^SCAN-SHIFT PASS" "$out/scan_shift.log"; then
            tail -n 20 "$out/scan_shift.log"
            echo "POWER FAIL: the scan shift simulation failed, see $out/scan_shift.log" >> "$out/power_shift_TT.log"
            return 1
        fi
    fi
    session shift TT "$shift_vcd"
}

started=$SECONDS
pids=()
shift_run &
pids+=($!)
for corner in SS TT FF; do
    session func "$corner" "$func_activity" &
    pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done

# Every session must have ended with its figures.
for session in func_SS func_TT func_FF shift_TT; do
    log=$out/power_$session.log
    if [ ! -f "$log" ]; then
        echo "power_corners: $session left no log"
        status=1
    elif grep -q "STA-1452\|STA-1453" "$log"; then
        grep -h "STA-1452\|STA-1453" "$log" | sed "s/^/$session: /"
        echo "power_corners: the activity of $session was recorded at another clock period"
        status=1
    elif ! grep -q "^POWER DONE" "$log" || [ ! -s "$out/power_$session.tsv" ]; then
        grep -h "POWER FAIL\|^Error\|^\[ERROR" "$log" | sed "s/^/$session: /"
        echo "power_corners: $session ended without figures, see $log"
        status=1
    else
        echo "$session: $(grep -h "^annotated " "$log"), $(cat "$out/power_$session.seconds") s"
    fi
done
[ $status -eq 0 ] || fail "a session failed"

# Table
if [ -f "$out/scan_shift.log" ]; then
    shift_note="$(sed -n 's/^activity of the last \([0-9]*\) of \([0-9]*\) shifts.*/the last \1 of \2 shifts/p' "$out/scan_shift.log") of random data through the 16 chains with scan_en and test_mode at 1 and scan_clk at 10 ns (100 MHz), from tests/scan_shift/scan_shift.py"
else
    shift_note="read from $shift_vcd"
fi
python3 tests/power_corners_table.py "$out" --limits signoff/island_cwb.limits.toml \
    --layout "$results/6_final.odb" --parasitics "$signoff_dir/parasitics" \
    --func-activity "$func_activity" --shift-activity "$shift_note" || fail "the table could not be written"
echo "power_corners: $out/power.rst and $out/power.tsv in $((SECONDS - started)) s"
echo "POWER-CORNERS PASS"
