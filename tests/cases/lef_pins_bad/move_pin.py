#!/usr/bin/env python3
"""Bad cut LEF for the pin comparison: the north pin dm_valid moves one met2 track (0.46 um) east."""

import sys

source, target = sys.argv[1:3]
pin = None
moved = 0
with open(source) as lef, open(target, "w") as bad:
    for line in lef:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        if pin == "dm_valid" and words[:1] == ["RECT"]:
            x_low, y_low, x_high, y_high = (float(word) for word in words[1:5])
            line = f"        RECT  {x_low + 0.46:g} {y_low:g} {x_high + 0.46:g} {y_high:g} ;\n"
            moved += 1
        bad.write(line)
if moved != 1:
    sys.exit(f"expected one dm_valid shape, found {moved}")
print("dm_valid moved 0.46 um east")
