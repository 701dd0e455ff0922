#!/usr/bin/env bash
# Worst paths of a sign-off run, for a run record: flow/worst_paths.sh SIGNOFF_OUT > runs/NAME_paths.txt
set -euo pipefail
timing=$1/timing

echo "Worst paths from the sign-off run in $(basename "$1"), written by flow/worst_paths.sh"
echo "(the five paths of least slack in timing/MODE/CORNER/setup.rpt and hold.rpt, slack in ns)."
for mode in func shift; do
    for corner in SS TT FF; do
        for kind in setup hold; do
            report=$timing/$mode/$corner/$kind.rpt
            [ -f "$report" ] || { echo "missing $report" >&2; exit 1; }
            echo
            echo "== $mode $corner $kind"
            awk '/^Startpoint:/ {start = $0} /^Endpoint:/ {end = $0} /slack \(/ {printf "%s | %s | %s\n", $1, start, end}' "$report" \
                | sed 's/  */ /g' | sort -t'|' -k1,1g | head -5
        done
    done
done
