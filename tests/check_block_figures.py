#!/usr/bin/env python3
"""Clock, hold-buffer and SLVT targets of the final layout, from the flow's figure reports."""
import argparse
import re
import sys

INSERTION_LIMIT_PS = {"clk_core": 350.0, "clk_half": 420.0, "clk_nbr": 350.0}
SKEW_LIMIT_PS = 80.0
CROSSING_LIMIT_PS = 80.0
HOLD_BUFFER_LIMIT_PCT = 8.0
SLVT_LIMIT_PCT = 32.0

CELLS = re.compile(r"^cells (\d+)  cell area ([\d.]+) um2  utilization ([\d.]+)%  hold buffers (\d+) "
                   r"\(([\d.]+) um2, ([\d.]+)% of cell area\)  SLVT (\d+) \(([\d.]+)% of cells\)$")
DOMAIN = re.compile(r"^(\w+) (clk_\w+) +sinks +(\d+)  insertion mean ([-\d.]+) max ([-\d.]+) ps  skew ([-\d.]+) ps$")
CROSSING = re.compile(r"^(\w+) crossing worst pair ([-+\d.]+) ps \(capture less launch\) from (\S+) to (\S+), "
                      r"(\d+) pairs \((\d+) from clk_core, (\d+) from clk_half\)$")
KNOWN = re.compile(r"^(\w+ +setup |\w+ clock pin slew |\w+ slew )")


def read_figures(path, corner, report):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        report(f"read/{corner}", False, str(error))
        return None
    figures = {"domains": {}}
    for line in lines:
        if match := CELLS.match(line):
            figures["cells"] = match.groups()
        elif match := DOMAIN.match(line):
            figures["domains"][match.group(2)] = [float(value) for value in match.groups()[3:]]
        elif match := CROSSING.match(line):
            figures["crossing"] = (float(match.group(2)), match.group(3), match.group(4), int(match.group(5)))
        elif not KNOWN.match(line):
            report(f"read/{corner}", False, f"unparsed line in {path}: {line!r}")
            return None
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs=3, metavar="REPORT", help="figure reports at SS, TT and FF")
    parser.add_argument("--expect", default="", help="items that must fail, for a bad input")
    arguments = parser.parse_args()
    expected = {item for item in arguments.expect.split(",") if item}
    failed = set()

    def report(item, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {item}: {text}")
        if not passed:
            failed.add(item.split("/")[0])

    for corner, path in zip(("SS", "TT", "FF"), arguments.reports):
        figures = read_figures(path, corner, report)
        if figures is None:
            continue

        # Insertion and skew
        for clock, limit in INSERTION_LIMIT_PS.items():
            if clock not in figures["domains"]:
                report(f"insertion/{corner}/{clock}", False, "no figure")
                continue
            mean, highest, skew = figures["domains"][clock]
            report(f"insertion/{corner}/{clock}", highest <= limit, f"{highest:.1f} ps (at most {limit:g})")
            report(f"skew/{corner}/{clock}", skew <= SKEW_LIMIT_PS, f"{skew:.1f} ps (at most {SKEW_LIMIT_PS:g})")

        # Worst launch and capture pair of the crossings
        if "crossing" not in figures:
            report(f"crossing/{corner}", False, "no figure")
        else:
            skew, launch, capture, pairs = figures["crossing"]
            report(f"crossing/{corner}", pairs > 0 and abs(skew) <= CROSSING_LIMIT_PS,
                   f"{skew:+.1f} ps from {launch} to {capture}, worst of {pairs} pairs "
                   f"(at most {CROSSING_LIMIT_PS:g} either way)")

        # Cells
        if "cells" not in figures:
            report(f"cells/{corner}", False, "no figure")
        elif corner == "SS":
            cells, area, utilization, hold_cells, hold_area, hold_pct, slvt, slvt_pct = figures["cells"]
            report("hold_buffers", float(hold_pct) <= HOLD_BUFFER_LIMIT_PCT,
                   f"{hold_cells} cells, {hold_area} um2, {hold_pct}% of {area} um2 (at most {HOLD_BUFFER_LIMIT_PCT:g}%)")
            report("slvt", float(slvt_pct) <= SLVT_LIMIT_PCT,
                   f"{slvt} of {cells} cells, {slvt_pct}% (at most {SLVT_LIMIT_PCT:g}%)")

    if expected:
        missed = expected - failed
        extra = failed - expected
        print(f"expected to fail: {', '.join(sorted(expected))}; failed: {', '.join(sorted(failed)) or 'nothing'}")
        return 1 if missed or extra else 0
    print("block figures " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
