#!/usr/bin/env python3
# the die is made 3% wider than the floorplan's, so its aspect is 1.236

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()


def widen(match):
    x0, y0, x1, y1 = (int(v) for v in match.groups())
    return "DIEAREA ( %d %d ) ( %d %d )" % (x0, y0, x0 + round((x1 - x0) * 1.03), y1)


text, count = re.subn(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", widen, text, count=1)
if count != 1:
    sys.exit("no DIEAREA")
with open(target, "w") as handle:
    handle.write(text)
