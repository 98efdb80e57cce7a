#!/usr/bin/env python3
"""Capacitance and leakage of the kit's decap cells, simulated from its cell netlists.

Writes scripts/checks/decap_cells.json, which the idle power check reads.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

CORNERS = {
    "tt": {"models": "7nm_TT.pm", "volts": 0.70, "celsius": 25},
    "ss": {"models": "7nm_SS.pm", "volts": 0.63, "celsius": 100},
}
VT_TAGS = {"R": "28_R", "L": "28_L", "SL": "28_SL"}
FREQUENCY = 1e8


def subcircuits(path):
    text = open(path).read()
    found = {}
    for match in re.finditer(r"^\.SUBCKT\s+(DECAPx\w+_ASAP7_75t_\w+)\s+(.*?)^\.ENDS", text, re.M | re.S | re.I):
        found[match.group(1)] = match.group(0)
    return found


def simulate(pdk, cell, body, corner):
    settings = CORNERS[corner]
    # the simulator takes a compiled model only for device names that start with N
    body = re.sub(r"^M", "NM", body, flags=re.M)
    body = re.sub(r"\bw=\S+\s*", "", body)
    deck = "\n".join([
        "%s at %s" % (cell, corner),
        ".include %s/models/ngspice/%s" % (pdk, settings["models"]),
        body,
        ".temp %d" % settings["celsius"],
        "X1 vdd 0 %s" % cell,
        "V1 vdd 0 DC %.3f AC 1" % settings["volts"],
        ".control",
        "op",
        "print -i(V1)",
        "ac lin 1 %g %g" % (FREQUENCY, FREQUENCY),
        "print imag(-i(V1))",
        ".endc",
        ".end",
    ])
    with tempfile.TemporaryDirectory() as folder:
        with open(os.path.join(folder, ".spiceinit"), "w") as handle:
            handle.write("osdi %s/models/osdi/bsimcmg.osdi\n" % pdk)
        with open(os.path.join(folder, "deck.sp"), "w") as handle:
            handle.write(deck + "\n")
        result = subprocess.run(["ngspice", "-b", "deck.sp"], cwd=folder, capture_output=True, text=True, timeout=120)
    output = result.stdout + result.stderr
    leakage = re.search(r"^-i\(v1\) = (\S+)", output, re.M)
    reactive = re.search(r"^imag\(-i\(v1\)\) = (\S+)", output, re.M)
    if result.returncode != 0 or not leakage or not reactive:
        raise RuntimeError("simulation of %s at %s gave no current:\n%s" % (cell, corner, output[-800:]))
    current = float(leakage.group(1))
    return {
        "capacitance_ff": float(reactive.group(1)) / (2 * 3.141592653589793 * FREQUENCY) * 1e15,
        "leakage_nw": current * settings["volts"] * 1e9,
        "volts": settings["volts"],
        "celsius": settings["celsius"],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7"))
    parser.add_argument("-o", "--output", default="scripts/checks/decap_cells.json")
    arguments = parser.parse_args()

    cells = {}
    for tag, name in VT_TAGS.items():
        found = subcircuits(os.path.join(arguments.pdk, "netlist", "asap7sc7p5t_%s.cdl" % name))
        for cell, body in sorted(found.items()):
            cells[cell] = {corner: simulate(arguments.pdk, cell, body, corner) for corner in CORNERS}
    if not cells:
        print("no decap cells in the kit's netlists")
        return 1

    record = {
        "generator": "scripts/decap_spice.py, AC current at %g Hz and DC current of each cell across the supply" % FREQUENCY,
        "cells": cells,
    }
    with open(arguments.output, "w") as handle:
        json.dump(record, handle, indent=1, sort_keys=True)
        handle.write("\n")
    for cell, corners in sorted(cells.items()):
        print("%-24s %s" % (cell, "  ".join("%s %.3f fF %.4f nW" % (c, v["capacitance_ff"], v["leakage_nw"])
                                            for c, v in corners.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
