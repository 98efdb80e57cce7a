#!/usr/bin/env python3
"""Activity of a netlist from the bench's idle and workload runs, as VCD."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

import netlist_sim

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
WRAPPER = os.path.join(HERE, "activity_tb.sv")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("build")
    parser.add_argument("--simulate", required=True, help="simulator command, completed by a file list and plusargs")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--runs", default="idle,workload")
    parser.add_argument("--plusargs", default="", help="extra bench plusargs, such as +entries=16")
    parser.add_argument("--design", default="design.json", help="design description of the grade, for the core period")
    arguments = parser.parse_args()
    netlist = os.path.abspath(arguments.netlist)
    build = os.path.abspath(arguments.build)

    try:
        if not os.path.exists(netlist):
            raise netlist_sim.CheckError("no netlist at %s" % netlist)
        period = netlist_sim.announce(arguments.design)
        os.makedirs(build, exist_ok=True)
        library = netlist_sim.cell_library(netlist_sim.kit_models(), os.path.join(build, "cells"))
        with open(os.path.join(ROOT, arguments.design)) as handle:
            bench = [os.path.join(ROOT, f) for f in json.load(handle)["bench"]["files"]]
        file_list = os.path.join(build, "files.f")
        with open(file_list, "w") as handle:
            handle.write("\n".join(["-v " + library, netlist_sim.SRAM_MODEL, netlist] + bench + [WRAPPER]) + "\n")

        for name in arguments.runs.split(","):
            activity = os.path.join(build, name + ".vcd")
            if os.path.exists(activity):
                os.remove(activity)
            command = arguments.simulate.split() + [file_list, "+test=" + name, "+period_ns=%g" % period,
                                                    "+activity=" + activity] + arguments.plusargs.split()
            start = time.time()
            try:
                result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout, cwd=ROOT)
            except subprocess.TimeoutExpired:
                raise netlist_sim.CheckError("bench run %s timed out after %d s" % (name, arguments.timeout))
            output = result.stdout + result.stderr
            with open(os.path.join(build, name + ".log"), "w") as log:
                log.write(" ".join(command) + "\n" + output)
            lines = [line.strip() for line in output.splitlines() if line.strip()]
            passed = result.returncode == 0 and "BENCH PASS" in lines and not re.search(r"BENCH FAIL|^ERROR", output, re.M)
            if not passed or not os.path.exists(activity):
                raise netlist_sim.CheckError("bench run %s on the netlist did not pass (exit %d), see %s/%s.log" % (
                    name, result.returncode, build, name))
            applied = re.search(r"^clocks: core_clk (\S+) ns", output, re.M)
            if not applied or abs(float(applied.group(1)) - period) > 0.0005:
                raise netlist_sim.CheckError("bench run %s did not apply the core period of %g ns, see %s/%s.log" % (
                    name, period, build, name))
            figures = " ".join(line for line in lines if line.startswith("FIGURE"))
            print("bench run %s passed on the netlist in %.0f s, activity in %s %s" % (name, time.time() - start, activity, figures))
    except netlist_sim.CheckError as error:
        print("FAIL bench activity: %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
