#!/usr/bin/env python3
# one spare nand is moved two microns to the right, still fixed

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if not units:
    sys.exit("no UNITS")


def move(match):
    return "%s( %d %s )" % (match.group(1), int(match.group(2)) + 2 * int(units.group(1)), match.group(3))


text, count = re.subn(r"(- spare_4_4_nand0 \S+ \+ FIXED )\( (\d+) (\d+) \)", move, text, count=1)
if count != 1:
    sys.exit("no fixed spare_4_4_nand0")
with open(target, "w") as handle:
    handle.write(text)
