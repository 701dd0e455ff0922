#!/usr/bin/env python3
"""Copies of the three figure reports with a late clk_core tree, a crossing pair 96 ps apart and too many hold buffers."""
import re
import sys

sources, folder = sys.argv[1:4], sys.argv[4]
for corner, source in zip(("slow", "typical", "fast"), sources):
    lines = []
    for line in open(source).read().splitlines():
        line = re.sub(r"(crossing worst pair )[-+\d.]+", r"\g<1>+96.0", line)
        line = re.sub(r"(clk_core +sinks +\d+  insertion mean [\d.]+ max )[\d.]+", r"\g<1>412.0", line)
        line = re.sub(r"[\d.]+% of cell area", "9.10% of cell area", line)
        lines.append(line)
    open(f"{folder}/{corner}_figures.rpt", "w").write("\n".join(lines) + "\n")
