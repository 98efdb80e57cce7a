#!/usr/bin/env python3
# the functional clock runs freely through both roots whenever scan_en is low, as with a root mux
# that switches on test_mode and scan_en alone, so capture takes as many pulses as the window holds

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts", "checks"))
import netlist  # noqa: E402

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
for root in ("u_core_clock_control", "u_fabric_clock_control"):
    text = netlist.set_pin(text, root + ".u_func_gate.u_icg", "SE", "case_scan_en_n")
text = netlist.add_statements(text, [
    "wire case_scan_en_n;",
    "INVx1_ASAP7_75t_R case_scan_en_inverter (.A(scan_en), .Y(case_scan_en_n));",
])
with open(target, "w") as handle:
    handle.write(text)
