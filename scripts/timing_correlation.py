#!/usr/bin/env python3
"""Paths to correlate, chosen from sign-off's timing, and the flow's slack against sign-off's."""

import argparse
import os
import sys

LIMIT_PS = 5.0
SETUP_ENDPOINTS = 20
HOLD_PORTS = 6
SETUP_PORTS = 4
SETUP_OUTPUTS = 4
HOLD_MODES = ("func", "shift")


def signoff_slacks(folder, mode, corner):
    """{(side, endpoint): [(slack_ps, startpoint)]} of one sign-off session."""
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    if not os.path.exists(path):
        sys.exit("timing_correlation: %s is missing" % path)
    found = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit("timing_correlation: unreadable slack line in %s: %s" % (path, line.strip()))
            side, slack, endpoint, startpoint = fields[1], float(fields[4]) * 1000.0, fields[5], fields[6]
            found.setdefault((side, endpoint), []).append((slack, startpoint))
    if not found:
        sys.exit("timing_correlation: no slack in %s" % path)
    return found


def worst_ports(slacks, side, count):
    """The worst path from an input port of each bus, for the count worst buses."""
    buses = {}
    for (path_side, endpoint), paths in slacks.items():
        if path_side != side:
            continue
        for slack, startpoint in paths:
            if "/" in startpoint:
                continue
            bus = startpoint.split("[")[0]
            if bus not in buses or slack < buses[bus][0]:
                buses[bus] = (slack, startpoint, endpoint)
    return sorted(buses.values())[:count]


def worst_outputs(slacks, side, count):
    """The worst path to an output port of each bus, for the count worst buses."""
    buses = {}
    for (path_side, endpoint), paths in slacks.items():
        if path_side != side or "/" in endpoint:
            continue
        bus = endpoint.split("[")[0]
        slack = min(value for value, _ in paths)
        if bus not in buses or slack < buses[bus][0]:
            buses[bus] = (slack, endpoint)
    return sorted(buses.values())[:count]


def select(args):
    rows = []
    setup = signoff_slacks(args.signoff, "func", "SS")
    ends = sorted((min(s for s, _ in paths), end) for (side, end), paths in setup.items() if side == "max")
    for index, (slack, end) in enumerate(ends[:SETUP_ENDPOINTS], 1):
        rows.append(("setup%02d" % index, "func", "ss", "max", "-", end, slack))
    for index, (slack, port, end) in enumerate(worst_ports(setup, "max", SETUP_PORTS), 1):
        rows.append(("port_setup%d" % index, "func", "ss", "max", port, end, slack))
    for index, (slack, port) in enumerate(worst_outputs(setup, "max", SETUP_OUTPUTS), 1):
        rows.append(("output_setup%d" % index, "func", "ss", "max", "-", port, slack))
    for mode in HOLD_MODES:
        hold = signoff_slacks(args.signoff, mode, "FF")
        for index, (slack, port, end) in enumerate(worst_ports(hold, "min", HOLD_PORTS), 1):
            rows.append(("%s_hold%d" % (mode, index), mode, "ff", "min", port, end, slack))
    with open(args.out, "w") as handle:
        handle.write("name\tmode\tscene\tside\tfrom\tto\tsignoff_ps\n")
        for row in rows:
            handle.write("\t".join(str(value) if not isinstance(value, float) else "%.2f" % value for value in row) + "\n")
    print("timing_correlation: %d paths from %s" % (len(rows), args.signoff))


def read_table(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]


def compare(args):
    paths = [row for row in read_table(args.paths) if row["mode"] in args.modes.split()]
    flow = {}
    for path in args.flow:
        for row in read_table(path):
            flow[row["name"]] = row
    limit = args.limit
    failed = []
    print("%-12s %-6s %-5s %9s %9s %7s  %s" % ("path", "mode", "check", "sign-off", "flow", "diff", "from / to"))
    for row in paths:
        kind = "setup" if row["side"] == "max" else "hold"
        label = "%-12s %-6s %-5s" % (row["name"], row["mode"], kind)
        ends = row["to"] if row["from"] == "-" else "%s / %s" % (row["from"], row["to"])
        if row["name"] not in flow:
            print("%s %9s %9s %7s  %s" % (label, row["signoff_ps"], "missing", "", ends))
            failed.append(row["name"])
            continue
        signoff = float(row["signoff_ps"])
        slack = float(flow[row["name"]]["slack_ps"])
        difference = slack - signoff
        print("%s %9.2f %9.2f %+7.2f  %s" % (label, signoff, slack, difference, ends))
        if abs(difference) > limit:
            failed.append(row["name"])
    if failed:
        print("timing_correlation: %d of %d paths beyond %.1f ps of sign-off: %s" % (len(failed), len(paths), limit, " ".join(failed)))
        sys.exit(1)
    print("timing_correlation: %d paths within %.1f ps of sign-off" % (len(paths), limit))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    chooser = commands.add_parser("select", help="choose the paths from sign-off's timing")
    chooser.add_argument("--signoff", required=True, help="sign-off's folder of the design")
    chooser.add_argument("--out", required=True)
    checker = commands.add_parser("compare", help="the flow's slack against sign-off's")
    checker.add_argument("--paths", required=True)
    checker.add_argument("--modes", required=True, help="modes that the flow timed, separated by spaces")
    checker.add_argument("--limit", type=float, default=LIMIT_PS)
    checker.add_argument("flow", nargs="+", help="the flow's slack, one table a mode")
    args = parser.parse_args()
    {"select": select, "compare": compare}[args.command](args)


if __name__ == "__main__":
    main()
