#!/usr/bin/env bash
# Scan shift of the routed netlist, and of two broken copies, which must fail
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/scan_shift
mkdir -p "$out"

# Each run is one single-threaded simulator, so the three run side by side.
python3 tests/scan_shift/scan_shift.py "$@" > "$out/intact.log" 2>&1 &
intact=$!
python3 tests/scan_shift/scan_shift.py "$@" --break swap > "$out/swap.log" 2>&1 &
swap=$!
python3 tests/scan_shift/scan_shift.py "$@" --break enable > "$out/enable.log" 2>&1 &
enable=$!
wait $intact
intact_status=$?
wait $swap
swap_status=$?
wait $enable
enable_status=$?

cat "$out/intact.log"
grep -h "^broken copy\|^chain [0-9]*:\|on no chain\|^SCAN-SHIFT" "$out/swap.log" "$out/enable.log"
failed=0

if [ $intact_status -ne 0 ] || ! grep -q "^SCAN-SHIFT PASS" "$out/intact.log"; then
    echo "scan shift failed"
    failed=1
fi

# Each broken copy must fail for its own reason, not because the run could not start.
if [ $swap_status -eq 0 ] || ! grep -q "scan flops are on no chain" "$out/swap.log"; then
    echo "the copy with swapped scan inputs was not caught by the chain trace"
    failed=1
fi
if [ $enable_status -eq 0 ] || ! grep -q "^chain 5: .* in [0-9]* bits$" "$out/enable.log"; then
    echo "the copy with a scan enable tied low was not caught by the simulation"
    failed=1
fi

if [ $failed -eq 0 ]; then
    echo "scan shift passed, and both broken copies failed as they must"
fi
exit $failed
