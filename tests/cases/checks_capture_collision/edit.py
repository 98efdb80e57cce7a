#!/usr/bin/env python3
# the ALU copy of slice 0 is written and read at every edge of its clock, both at the write address,
# as when neither port is held off in test mode

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts", "checks"))
import netlist  # noqa: E402

MACRO = "u_core.g_slice[0].u_sram_alu.u_macro"

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
start, end = netlist.instance_span(text, MACRO)
write_address = re.search(r"\.\s*waddr_in\s*\(([^()]*)\)", text[start:end])
if not write_address:
    sys.exit("%s has no write address pin" % MACRO)
text = netlist.set_pin(text, MACRO, "raddr_in", write_address.group(1))
text = netlist.set_pin(text, MACRO, "wen_in", "1'b1")
text = netlist.set_pin(text, MACRO, "ren_in", "1'b1")
with open(target, "w") as handle:
    handle.write(text)
