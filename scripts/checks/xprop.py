#!/usr/bin/env python3
"""Verdict of the four-state reset simulation from its log and the simulator's exit status."""

import re
import sys


def main():
    if len(sys.argv) != 5:
        print("usage: xprop.py LOG EXIT_STATUS LABEL PERIOD_NS")
        return 2
    log_path, status, label = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    try:
        period = float(sys.argv[4])
    except ValueError:
        print("FAIL unknown outputs (%s): no core period given (%r)" % (label, sys.argv[4]))
        return 1
    try:
        with open(log_path) as handle:
            text = handle.read()
    except OSError as error:
        print("FAIL unknown outputs (%s): %s" % (label, error))
        return 1

    applied = re.search(r"^XPROP period core_clk=(\S+) ns$", text, re.M)
    if not applied or abs(float(applied.group(1)) - period) > 0.0005:
        print("FAIL unknown outputs (%s): the simulation did not apply the core period of %g ns" % (label, period))
        return 1
    print("core_clk period %s ns (%s)" % (applied.group(1), label))
    summary = re.search(r"^XPROP samples=(\d+) unknown=(\d+) first=(.*)$", text, re.M)
    nonzero = re.search(r"^XPROP scan_out_nonzero=(\d+)$", text, re.M)
    if not summary or not nonzero:
        tail = [line for line in text.splitlines() if line.strip()][-3:]
        print("FAIL unknown outputs (%s): the simulation ended without its summary (exit %d): %s" % (label, status, " | ".join(tail)))
        return 1
    samples, unknown, first = int(summary.group(1)), int(summary.group(2)), summary.group(3)
    names = re.findall(r"^XPROP unknown (\S+) in (\d+) samples$", text, re.M)
    failures = 0

    clean = unknown == 0 and samples > 0 and status == 0
    failures += not clean
    detail = ", ".join("%s %s" % (name, count) for name, count in names) or "none"
    print("%s unknown outputs (%s): %d of %d samples of the control outputs unknown after reset (%s); first %s; simulator exit %d" % (
        "PASS" if clean else "FAIL", label, unknown, samples, detail, first, status))
    print("FIGURE unknown_control_samples_%s %d" % (label, unknown))

    count = int(nonzero.group(1))
    failures += count != 0
    print("%s scan_out in functional mode (%s): %d samples not zero" % ("PASS" if count == 0 else "FAIL", label, count))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
