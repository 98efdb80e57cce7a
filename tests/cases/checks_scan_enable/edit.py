#!/usr/bin/env python3
# the 200th flop of chain 5 has its scan enable tied low, so the chain is whole but does not shift

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts", "checks"))
import netlist  # noqa: E402

source, target = sys.argv[1], sys.argv[2]
design = netlist.Netlist(source)
chain = netlist.trace_chains(design, 16)[5]
if chain["fault"] or len(chain["flops"]) < 200:
    sys.exit("chain 5 cannot be edited: %s" % chain["fault"])
with open(source) as handle:
    text = handle.read()
text = netlist.set_pin(text, chain["flops"][199].name, "SE", "1'b0")
with open(target, "w") as handle:
    handle.write(text)
