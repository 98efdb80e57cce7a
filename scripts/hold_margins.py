#!/usr/bin/env python3
"""Worst hold slack by path kind, for the integration notes.

Reads the per-endpoint timing that a sign-off run leaves in its folder
(timing/MODE/CORNER/sta.tsv) and prints, for each mode and corner, the worst
hold slack of four kinds of path:

  port   from an input port into a register or macro pin
  d      from a register to a register's data or enable pin
  si     from a register to a scan flop's scan input
  sram   from a register to an SRAM pin

It reports and judges nothing. It stops with an error on a missing mode or
corner, on a line it cannot read, and on a kind with no path, so that a
figure is never quietly left out.

usage: hold_margins.py SIGNOFF_RUN_FOLDER [--modes func shift capture] [--corners SS TT FF]
"""

import argparse
import os
import sys

KINDS = ("port", "d", "si", "sram")


def kind_of(endpoint, startpoint):
    if "/" not in startpoint:
        return "port"
    if endpoint.endswith("/SI"):
        return "si"
    if "u_macro/" in endpoint:
        return "sram"
    return "d"


def worst_holds(path):
    worst = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                raise ValueError("%s:%d: a slack line with %d fields, expected 7" % (path, number, len(fields)))
            _, check, kind, _, slack, endpoint, startpoint = fields
            if (check, kind) != ("min", "hold"):
                continue
            try:
                value = float(slack)
            except ValueError:
                raise ValueError("%s:%d: slack '%s' is not a number" % (path, number, slack))
            path_kind = kind_of(endpoint, startpoint)
            if path_kind not in worst or value < worst[path_kind][0]:
                worst[path_kind] = (value, startpoint, endpoint)
    missing = [kind for kind in KINDS if kind not in worst]
    if missing:
        raise ValueError("%s: no hold path of kind %s" % (path, ", ".join(missing)))
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("run")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    args = parser.parse_args()

    overall = {}
    print("%-8s %-6s %-5s %9s  %s" % ("mode", "corner", "kind", "hold ps", "worst path"))
    for mode in args.modes:
        for corner in args.corners:
            path = os.path.join(args.run, "timing", mode, corner, "sta.tsv")
            if not os.path.exists(path):
                sys.exit("error: no timing of %s at %s: %s is missing" % (mode, corner, path))
            try:
                worst = worst_holds(path)
            except ValueError as error:
                sys.exit("error: %s" % error)
            for kind in KINDS:
                value, startpoint, endpoint = worst[kind]
                print("%-8s %-6s %-5s %+9.1f  %s -> %s" % (mode, corner, kind, value * 1000, startpoint, endpoint))
                if kind not in overall or value < overall[kind][0]:
                    overall[kind] = (value, mode, corner)
    for kind in KINDS:
        value, mode, corner = overall[kind]
        print("worst %-5s %+.1f ps (%s, %s)" % (kind, value * 1000, mode, corner))


if __name__ == "__main__":
    main()
