#!/usr/bin/env python3
# the data input of the 50th flop of chain 2 is left undriven, so the capture loads an unknown value

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts", "checks"))
import netlist  # noqa: E402

source, target = sys.argv[1], sys.argv[2]
design = netlist.Netlist(source)
chain = netlist.trace_chains(design, 16)[2]
if chain["fault"] or len(chain["flops"]) < 50:
    sys.exit("chain 2 cannot be edited: %s" % chain["fault"])
with open(source) as handle:
    text = handle.read()
text = netlist.set_pin(text, chain["flops"][49].name, "D", "case_floating")
text = netlist.add_statements(text, ["wire case_floating;"])
with open(target, "w") as handle:
    handle.write(text)
