#!/usr/bin/env python3
# chain 3 is cut at its 100th flop, whose scan input is tied low

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts", "checks"))
import netlist  # noqa: E402

source, target = sys.argv[1], sys.argv[2]
design = netlist.Netlist(source)
chain = netlist.trace_chains(design, 16)[3]
if chain["fault"] or len(chain["flops"]) < 100:
    sys.exit("chain 3 cannot be cut: %s" % chain["fault"])
with open(source) as handle:
    text = handle.read()
text = netlist.set_pin(text, chain["flops"][99].name, "SI", "1'b0")
with open(target, "w") as handle:
    handle.write(text)
