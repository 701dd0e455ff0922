#!/usr/bin/env python3
"""Power table of the final layout by mode and corner, from the figures of flow/power_corners.tcl."""

import argparse
import math
import sys
import tomllib
from pathlib import Path

SESSIONS = (("func", "SS"), ("func", "TT"), ("func", "FF"), ("shift", "TT"))
GROUPS = ("clock", "sequential", "combinational", "macro", "pad")
HEADER = ("Mode", "Corner", "Annotated (%)", "Internal", "Switching", "Leakage", "Liberty total",
          *(group.capitalize() for group in GROUPS), "Macro part", "Total")


class TableError(Exception):
    pass


def read_figures(path):
    if not path.exists():
        raise TableError(f"{path} does not exist")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2:
            raise TableError(f"{path}:{number}: cannot read '{line}'")
        figures[fields[0]] = fields[1]
    return figures


def milliwatts(figures, name, path):
    try:
        value = float(figures[name]) * 1e3
    except (KeyError, ValueError):
        value = math.nan
    if not math.isfinite(value):
        raise TableError(f"{path} has no number for {name}")
    return value


def session_row(figures, path, macro_mw):
    row = [figures.get("mode", "?"), figures.get("corner", "?"), figures.get("annotated_percent", "?")]
    for kind in ("internal", "switching", "leakage", "total"):
        row.append(milliwatts(figures, f"total_{kind}_w", path))
    for group in GROUPS:
        row.append(milliwatts(figures, f"{group}_total_w", path))

    # Sign-off's fixed macro power, for each instance of a master that it names
    fixed = 0.0
    for name, value in figures.items():
        if name.startswith("macro_count_"):
            fixed += macro_mw.get(name.removeprefix("macro_count_"), 0.0) * int(value)
    row += [fixed, row[6] + fixed]

    parts = sum(row[3:6])
    if abs(parts - row[6]) > 1e-3 * row[6]:
        raise TableError(f"{path}: internal, switching and leakage add up to {parts:.3f} mW, not {row[6]:.3f}")
    groups = sum(row[7:12])
    if abs(groups - row[6]) > 1e-3 * row[6]:
        raise TableError(f"{path}: the groups add up to {groups:.3f} mW, not {row[6]:.3f}")
    return row


def cell(value):
    return f"{value:.3f}" if isinstance(value, float) else str(value)


def rst_table(rows):
    cells = [list(HEADER)] + [[cell(value) for value in row] for row in rows]
    widths = [max(len(line[column]) for line in cells) for column in range(len(HEADER))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(cells[0], widths)).rstrip(), rule]
    for line in cells[1:]:
        lines.append("  ".join(text.rjust(width) for text, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder with power_MODE_CORNER.tsv of each session")
    parser.add_argument("--limits", type=Path, required=True, help="sign-off limits with [power] macro_mw")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--func-activity", required=True)
    parser.add_argument("--shift-activity", required=True)
    arguments = parser.parse_args()

    try:
        limits = tomllib.loads(arguments.limits.read_text())
        macro_mw = limits.get("power", {}).get("macro_mw")
        if not isinstance(macro_mw, dict):
            raise TableError(f"{arguments.limits} has no [power] macro_mw table")
        rows = []
        for mode, corner in SESSIONS:
            path = arguments.folder / f"power_{mode}_{corner}.tsv"
            rows.append(session_row(read_figures(path), path, macro_mw))
    except (OSError, tomllib.TOMLDecodeError, TableError) as error:
        print(f"power table: {error}")
        return 1

    fixed = ", ".join(f"{value} mW for each {name}" for name, value in macro_mw.items())
    text = [
        ".. Written by tests/power_corners.sh",
        "",
        "Power by mode and corner",
        "========================",
        "",
        f"Layout {arguments.layout}, with sign-off's extracted parasitics from {arguments.parasitics}.",
        "Figures are in mW from OpenSTA's report_power, one session for each mode and corner.",
        "",
        *rst_table(rows),
        "",
        "Annotated is the share of signal pins whose activity comes from the activity file.",
        f"Functional activity is that of sign-off's workload run ({arguments.func_activity}).",
        f"Shift activity is {arguments.shift_activity}.",
        "Internal, switching, leakage, Liberty total and the five groups are Liberty's figures alone.",
        "Each SRAM is read from a run-time copy of its Liberty view whose clock-to-output arcs are combinational,",
        "because OpenSTA carries no activity across a clock-to-output arc and would leave the read data",
        "and all it drives without the annotated activity. The SRAM has only a typical view, so the Macro column",
        "hardly changes with the corner.",
        f"Macro part is sign-off's fixed macro power from {arguments.limits} ([power] macro_mw: {fixed}),",
        "added on top of Liberty's figure, so Total is Liberty total plus Macro part.",
        "Both activities come from simulations without cell delays, so glitch power is left out.",
    ]
    (arguments.folder / "power.rst").write_text("\n".join(text) + "\n")

    tsv = ["# Written by tests/power_corners.sh, in mW",
           "\t".join(name.lower().replace(" (%)", "_percent").replace(" ", "_") for name in HEADER)]
    tsv += ["\t".join(cell(value) for value in row) for row in rows]
    (arguments.folder / "power.tsv").write_text("\n".join(tsv) + "\n")
    print("\n".join(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
