#!/usr/bin/env bash
# Probe, not part of the ECO flow or of make signoff: route only the ECO's changed nets,
# and after each attempt that stops at DRT-1231, destroy the wires of the pins' nets too
# and try again, until an attempt completes or names no new pin. Needs make eco1's
# 6_0_eco_placed.odb. Usage: eco/probe_changed_route.sh [threads] [first attempt]
set -uo pipefail
cd "$(dirname "$0")/.."
threads=${1:-4}
first=${2:-1}
root=$(pwd)
probe=$root/build/eco_probe
odb=$root/build/flow/results/asap7/island_cwb/eco1/6_0_eco_placed.odb
test -f "$odb" || { echo "probe: $odb is missing, run make eco1 first"; exit 1; }
mkdir -p "$probe"
touch "$probe/pins.txt"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
for i in $(seq "$first" 9); do
  make -C "$root/build/flow" --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
    WORK_HOME="$probe/work" FLOW_VARIANT=eco1 NUM_CORES="$threads" ENTRIES=64 \
    DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' run \
    RUN_SCRIPT="$root/eco/probe_changed_route.tcl" RUN_LOG_NAME_STEM="probe_$i" \
    PROBE_ODB="$odb" PROBE_PINS="$probe/pins.txt" > "$probe/attempt_$i.log" 2>&1
  rc=$?
  echo "attempt $i threads=$threads rc=$rc $(date +%T)" | tee -a "$probe/progress.txt"
  [ "$rc" -eq 0 ] && exit 0
  grep -o 'DRT-1231\] Pin [^ ]*' "$probe/attempt_$i.log" | sed 's/DRT-1231\] Pin //' | sort -u > "$probe/new_$i.txt"
  new=$(comm -23 "$probe/new_$i.txt" <(sort -u "$probe/pins.txt") | wc -l)
  echo "  new pins without access: $new" | tee -a "$probe/progress.txt"
  [ "$new" -eq 0 ] && exit 1
  cat "$probe/new_$i.txt" >> "$probe/pins.txt"
  sort -u -o "$probe/pins.txt" "$probe/pins.txt"
done
exit 1
