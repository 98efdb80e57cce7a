#!/usr/bin/env python3
# the first two ports of the pin map change places

import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    lines = handle.read().splitlines()
ports = [number for number, line in enumerate(lines) if line.strip() and not line.startswith("#")]
if len(ports) < 2:
    sys.exit("fewer than two ports in %s" % source)
first, second = ports[0], ports[1]
name_first, rest_first = lines[first].split(None, 1)
name_second, rest_second = lines[second].split(None, 1)
lines[first] = "%-24s %s" % (name_second, rest_first)
lines[second] = "%-24s %s" % (name_first, rest_second)
with open(target, "w") as handle:
    handle.write("\n".join(lines) + "\n")
