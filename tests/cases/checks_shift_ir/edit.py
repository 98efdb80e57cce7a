#!/usr/bin/env python3
# each supply net keeps only its first bump feed point

import sys
import tomllib

source, target = sys.argv[1], sys.argv[2]
with open(source, "rb") as handle:
    table = tomllib.load(handle)
found = table.get("power", {}).get("sources", table.get("sources", {}))
with open(target, "w") as handle:
    handle.write("[power]\n")
    for net in ("VDD", "VSS"):
        layer, x, y = found[net][0]
        handle.write('sources.%s = [["%s", %s, %s]]\n' % (net, layer, x, y))
