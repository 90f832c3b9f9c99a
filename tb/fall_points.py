#!/usr/bin/env python3
# prints FALL_LATE_ENABLE of tb/act_tracker_tb.sv from the log of
# ctrl_after_reset run with +fall_sweep=full
import re
import sys

phases = [0] * 40
pattern = re.compile(r"- reset at ([\d.]+) ns for [\d.]+ ns, .*ENABLE written at hclk edge (\d+): "
                     r"\d+ wait states, throttles rise at the (\d+)\. ")
lines = [line for line in open(sys.argv[1]) if pattern.match(line)]
latest = max(int(pattern.match(line).group(3)) for line in lines)
for line in lines:
    at, offset, edge = pattern.match(line).groups()
    if int(edge) == latest:
        phases[round((float(at) - 0.1) / 0.25)] |= 1 << int(offset)
words = ["11'h%03x" % mask for mask in phases]
for start in range(0, 40, 10):
    print("    " + ", ".join(words[start:start + 10]) + ("," if start < 30 else "};"))
