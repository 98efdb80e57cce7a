"""Power and static drop of a placed or routed layout through the layout viewer's power analysis."""

import csv
import os
import re
import subprocess
import tomllib

import netlist_sim

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
SCRIPT = os.path.join(HERE, "power.tcl")


def sources(path):
    """Bump feed points of each supply net from a sources file, as Tcl lists."""
    try:
        with open(path, "rb") as handle:
            table = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise netlist_sim.CheckError("cannot read the power sources: %s" % error)
    found = table.get("power", {}).get("sources", table.get("sources", {}))
    result = {}
    for net in ("VDD", "VSS"):
        points = found.get(net)
        if not points:
            raise netlist_sim.CheckError("%s lists no sources for %s" % (path, net))
        result[net] = " ".join("{%s %s %s}" % (layer, x, y) for layer, x, y in points)
    return result, {net: len(found[net]) for net in ("VDD", "VSS")}


def analyse(viewer, folder, name, layout, sdc, activity, scope, sram_liberty, period, spef="", ir=None, timeout=1800):
    """Run the power script with the constraints at a core period in ns; returns the report text and,
    with ir, the voltage files of VDD and VSS."""
    report = os.path.join(folder, name + ".power.txt")
    log = os.path.join(folder, name + ".log")
    environment = dict(os.environ)
    environment.update({
        "CHECK_DEF": os.path.abspath(layout),
        "CHECK_SDC": os.path.abspath(sdc),
        "CHECK_SPEF": os.path.abspath(spef) if spef else "",
        "CHECK_ACTIVITY": os.path.abspath(activity),
        "CHECK_SCOPE": scope,
        "CHECK_SRAM_LIBERTY": os.path.abspath(sram_liberty),
        "CHECK_REPORT": os.path.abspath(report),
        "CHECK_IR": "",
        "CORE_PERIOD_NS": "%g" % period,
    })
    for required in (layout, sdc, activity, sram_liberty) + ((spef,) if spef else ()):
        if not os.path.exists(required):
            raise netlist_sim.CheckError("missing input %s" % required)
    voltage_files = {}
    if ir:
        stem = os.path.abspath(os.path.join(folder, name + ".voltage"))
        environment.update({
            "CHECK_IR": stem,
            "CHECK_SRAM_MW": str(ir["sram_mw"]),
            "CHECK_SUPPLY_V": str(ir["supply_v"]),
            "CHECK_SOURCES_VDD": ir["sources"]["VDD"],
            "CHECK_SOURCES_VSS": ir["sources"]["VSS"],
        })
        voltage_files = {net: "%s_%s.csv" % (stem, net) for net in ("VDD", "VSS")}
        for path in voltage_files.values():
            if os.path.exists(path):
                os.remove(path)
    if os.path.exists(report):
        os.remove(report)
    command = viewer.split() + ["-exit", "-no_splash", "-threads", "4", SCRIPT]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=ROOT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise netlist_sim.CheckError("power analysis %s timed out, see %s" % (name, log))
    with open(log) as handle:
        text = handle.read()
    errors = re.findall(r"^\[ERROR[^\n]*|^Error[^\n]*", text, re.M)
    if result.returncode != 0 or errors or not os.path.exists(report):
        raise netlist_sim.CheckError("power analysis %s failed (exit %d%s), see %s" % (
            name, result.returncode, ", " + errors[0] if errors else "", log))
    with open(report) as handle:
        report_text = handle.read()
    return report_text, voltage_files, text


def power_groups(report_text):
    """Total power of each group in watts, from the power report."""
    groups = {}
    for line in report_text.splitlines():
        match = re.match(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if match:
            groups[match.group(1)] = float(match.group(5))
    if "Total" not in groups:
        raise netlist_sim.CheckError("no Total line in the power report")
    return groups


def worst_drop(path, net, supply):
    """Largest drop from the supply (VDD) or rise above ground (VSS) in a voltage file, in volts."""
    if not os.path.exists(path):
        raise netlist_sim.CheckError("no voltage file %s" % path)
    worst = None
    with open(path) as handle:
        for row in csv.DictReader(handle, skipinitialspace=True):
            try:
                value = float(row["Voltage"])
            except (KeyError, ValueError):
                raise netlist_sim.CheckError("unparsed row in %s: %s" % (path, row))
            drop = supply - value if net == "VDD" else value
            if worst is None or drop > worst[0]:
                worst = (drop, row)
    if worst is None:
        raise netlist_sim.CheckError("%s holds no voltages" % path)
    return worst
