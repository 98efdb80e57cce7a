#!/usr/bin/env python3
"""Static drop of each rail at 1.25 times the scan-shift power, with each SRAM at its fixed figure."""

import argparse
import math
import os
import sys

import netlist_sim
import power_run

DROP_LIMIT_PCT = 3.0
POWER_FACTOR = 1.25
SUPPLY_V = 0.7

# each SRAM is counted at 1.2 mW with the core clock at 1.176 ns, and a grade at another period
# scales the figure with its clock, rounded up to a microwatt
SRAM_MW = 1.2
SRAM_PERIOD_NS = 1.176


def sram_mw(period):
    return math.ceil(round(SRAM_MW * SRAM_PERIOD_NS / period * 1000, 6)) / 1000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist simulated for the shift activity")
    parser.add_argument("layout", help="DEF of the same design")
    parser.add_argument("build")
    parser.add_argument("--viewer", required=True, help="command of the layout viewer")
    parser.add_argument("--sources", required=True, help="bump feed points (TOML)")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--sram-liberty", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--simulate", required=True, help="simulator command, completed by a file list and plusargs")
    parser.add_argument("--bits", type=int, default=64, help="bits shifted for the activity")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--design", default="design.json", help="design description of the grade, for the core period")
    arguments = parser.parse_args()

    failures = 0
    try:
        period = netlist_sim.announce(arguments.design)
        macro_mw = sram_mw(period)
        points, counts = power_run.sources(arguments.sources)
        files, _ = netlist_sim.prepare(arguments.netlist, arguments.build)
        activity = os.path.abspath(os.path.join(arguments.build, "shift.vcd"))
        if os.path.exists(activity):
            os.remove(activity)
        netlist_sim.run(arguments.simulate, files, ["+mode=shift", "+pattern_seed=7", "+bits=%d" % arguments.bits,
                                                    "+activity=" + activity],
                        os.path.join(arguments.build, "shift_activity.log"), arguments.timeout, period)
        if not os.path.exists(activity):
            raise netlist_sim.CheckError("the shift simulation wrote no activity")
        report, voltages, _ = power_run.analyse(
            arguments.viewer, arguments.build, "shift_ir", arguments.layout, arguments.sdc, activity, "check_tb/dut",
            arguments.sram_liberty, period, arguments.spef,
            ir={"sram_mw": macro_mw, "supply_v": SUPPLY_V, "sources": points}, timeout=arguments.timeout)
        groups = power_run.power_groups(report)
        cells_mw = 1e3 * (groups["Total"] - groups.get("Macro", 0.0))
        srams = int(next((line.split()[1] for line in report.splitlines() if line.startswith("srams ")), "0"))
        if srams != 8:
            print("FAIL shift ir drop: %d SRAMs given power, expected 8" % srams)
            failures += 1
        print("shift power: %.3f mW of standard cells with %s, SRAMs %d x %g mW, %d VDD and %d VSS feed points" % (
            cells_mw, next(l for l in report.splitlines() if l.startswith("parasitics")), srams, macro_mw,
            counts["VDD"], counts["VSS"]))
        print("FIGURE shift_power_mw %.3f" % (cells_mw + srams * macro_mw))
        worst_pct = 0.0
        for net in ("VDD", "VSS"):
            drop, row = power_run.worst_drop(voltages[net], net, SUPPLY_V)
            scaled = 100.0 * POWER_FACTOR * drop / SUPPLY_V
            worst_pct = max(worst_pct, scaled)
            verdict = "PASS" if scaled <= DROP_LIMIT_PCT else "FAIL"
            failures += verdict == "FAIL"
            location = "(%s, %s)" % (row.get("X location", "?"), row.get("Y location", "?"))
            print("%s shift ir drop %s: %.2f mV at the shift power, %.2f%% of %.2f V at %.2f times it, limit %.0f%%; worst at %s %s" % (
                verdict, net, 1e3 * drop, scaled, SUPPLY_V, POWER_FACTOR, DROP_LIMIT_PCT, row.get("Instance", "?"), location))
        print("FIGURE shift_ir_drop_pct %.3f" % worst_pct)
    except netlist_sim.CheckError as error:
        print("FAIL shift ir drop: %s" % error)
        return 1

    print("shift ir drop: %s" % ("FAIL, %d failed" % failures if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
