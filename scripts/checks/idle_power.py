#!/usr/bin/env python3
"""Idle power against full-load standard-cell power."""

import argparse
import json
import os
import re
import sys

import netlist_sim
import power_run

IDLE_LIMIT = 0.15
SCOPE = "check_activity/bench/dut"
DECAP_CELLS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "decap_cells.json")
DECAP_COMPONENT = re.compile(r"^\s*-\s+\S+\s+(DECAPx\w+)\s")


def decap_leakage(layout):
    """Leakage of the layout's decap cells at the typical corner, in mW, which Liberty leaves out."""
    try:
        with open(DECAP_CELLS) as handle:
            cells = json.load(handle)["cells"]
    except (OSError, ValueError, KeyError) as error:
        raise netlist_sim.CheckError("no decap figures in %s: %s" % (DECAP_CELLS, error))
    counts = {}
    with open(layout) as handle:
        for line in handle:
            match = DECAP_COMPONENT.match(line)
            if match:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
            elif line.startswith("END COMPONENTS"):
                break
    total = 0.0
    for master, count in counts.items():
        if master not in cells:
            raise netlist_sim.CheckError("no leakage figure for %s in %s" % (master, DECAP_CELLS))
        total += count * cells[master]["tt"]["leakage_nw"] * 1e-6
    return total, sum(counts.values())


def figure_value(figure):
    # the report gives each figure either as a number or as a record with its value
    return float(figure["value"]) if isinstance(figure, dict) else float(figure)


def signoff_full_load(path, period):
    """Standard-cell power of the workload from the sign-off report, or None with the reason.

    The report serves only if its workload ran the core clock at the period of the idle run.
    """
    if not path or not os.path.exists(path):
        return None, "no sign-off report at %s" % path
    try:
        with open(path) as handle:
            power = json.load(handle)["checks"]["power"]
        figures = power["figures"]
        items = {item["name"]: item.get("text", "") for item in power.get("items", [])}
    except (OSError, ValueError, KeyError, TypeError):
        return None, "the sign-off report %s has no power figures" % path
    ran = re.search(r"runs core_clk at ([\d.]+) ns", items.get("period/core_clk", ""))
    if not ran:
        return None, "the sign-off report %s gives no core_clk period for its workload" % path
    if abs(float(ran.group(1)) - period) > 0.0005:
        return None, "the sign-off report %s ran its workload with core_clk at %s ns, not %g ns" % (
            path, ran.group(1), period)
    for key in ("cell_power_mw", "cells_power_mw", "standard_cell_power_mw"):
        if key in figures:
            return figure_value(figures[key]), "sign-off report %s (%s)" % (path, key)
    if "power_mw" in figures and "macro_power_mw" in figures:
        return figure_value(figures["power_mw"]) - figure_value(figures["macro_power_mw"]), \
            "sign-off report %s (power_mw less macro_power_mw)" % path
    return None, "the sign-off report %s gives no standard-cell power" % path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF of the simulated netlist")
    parser.add_argument("build")
    parser.add_argument("--viewer", required=True, help="command of the layout viewer")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--sram-liberty", required=True)
    parser.add_argument("--idle-activity", required=True)
    parser.add_argument("--workload-activity", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--signoff-report", default="")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--design", default="design.json", help="design description of the grade, for the core period")
    arguments = parser.parse_args()

    try:
        period = netlist_sim.announce(arguments.design)
        report, _, _ = power_run.analyse(arguments.viewer, arguments.build, "idle", arguments.layout, arguments.sdc,
                                         arguments.idle_activity, SCOPE, arguments.sram_liberty, period, arguments.spef,
                                         timeout=arguments.timeout)
        groups = power_run.power_groups(report)
        idle_mw = 1e3 * (groups["Total"] - groups.get("Macro", 0.0))
        parasitics = next(l for l in report.splitlines() if l.startswith("parasitics"))

        full_mw, source = signoff_full_load(arguments.signoff_report, period)
        if full_mw is None:
            reason = source
            report, _, _ = power_run.analyse(arguments.viewer, arguments.build, "workload", arguments.layout, arguments.sdc,
                                             arguments.workload_activity, SCOPE, arguments.sram_liberty, period,
                                             arguments.spef, timeout=arguments.timeout)
            workload = power_run.power_groups(report)
            full_mw = 1e3 * (workload["Total"] - workload.get("Macro", 0.0))
            source = "own analysis of the workload run's activity (%s)" % reason
        if full_mw <= 0:
            raise netlist_sim.CheckError("full-load power of %.4f mW cannot be a reference" % full_mw)
        decap_mw, decaps = decap_leakage(arguments.layout)
        idle_mw += decap_mw
        full_mw += decap_mw
    except netlist_sim.CheckError as error:
        print("FAIL idle power: %s" % error)
        return 1

    share = idle_mw / full_mw
    verdict = "PASS" if share <= IDLE_LIMIT else "FAIL"
    print("%s idle power: %.3f mW idle against %.3f mW at full load, standard cells only, %.1f%%, limit %.0f%%" % (
        verdict, idle_mw, full_mw, 100 * share, 100 * IDLE_LIMIT))
    print("  idle: bench idle run, typical corner, %s; full load: %s" % (parasitics, source))
    print("  both include %.6f mW leakage of %d decap cells, from their simulated figures" % (decap_mw, decaps))
    print("FIGURE idle_power_pct %.2f" % (100 * share))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
