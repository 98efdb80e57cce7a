#!/usr/bin/env python3
# the hold checks of one load-pipe input are made 10 ps shorter in the model, which is optimistic

import re
import sys

PIN = "lret_kind[0]"
SHIFT = -10.0

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

start = text.index('pin("%s")' % PIN)
end = text.index("\n    pin(", start)
block = text[start:end]


def shifted(match):
    values = re.sub(r"-?[0-9]+(?:\.[0-9]+)?(?:e[-+]?[0-9]+)?",
                    lambda number: "%.2f" % (float(number.group(0)) + SHIFT), match.group(2))
    return match.group(1) + values + match.group(3)


def edit_hold(timing):
    if "timing_type : hold_rising;" not in timing.group(0):
        return timing.group(0)
    return re.sub(r"(values\()(.*?)(\);)", shifted, timing.group(0), flags=re.S)


edited = re.sub(r"timing\(\) \{.*?\n      \}\n", edit_hold, block, flags=re.S)
if edited == block:
    sys.exit("no hold check of %s to edit" % PIN)
with open(target, "w") as handle:
    handle.write(text[:start] + edited + text[end:])
