#!/usr/bin/env python3
"""Scan shift simulation of a netlist through every chain."""

import argparse
import re
import sys

import netlist_sim

EDGE_SHARE_LIMIT = 0.25
IDLE_EDGES = 6
GROUPS = 6


def seen_length(source, sink, invert, bits):
    """Describe the delay, if any, at which the output follows the input."""
    flip = {"0": "1", "1": "0", "x": "x"}
    for delay in range(0, bits - 32):
        matched = all(sink[p] == (flip[source[p - delay]] if invert else source[p - delay])
                      for p in range(delay, bits))
        if matched:
            return "output follows input at a length of %d" % delay
    return "output follows input at no length"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("build")
    parser.add_argument("--simulate", required=True, help="simulator command, completed by a file list and plusargs")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--design", default="design.json", help="design description of the grade, for the core period")
    arguments = parser.parse_args()

    try:
        period = netlist_sim.announce(arguments.design)
        files, summary = netlist_sim.prepare(arguments.netlist, arguments.build)
        output, seconds = netlist_sim.run(arguments.simulate, files, ["+mode=shift", "+pattern_seed=%d" % arguments.seed],
                                          arguments.build + "/shift.log", arguments.timeout, period)
        loaded = netlist_sim.bit_rows(output, "SHIFT_IN")
        unloaded = netlist_sim.bit_rows(output, "SHIFT_OUT")
        edges = re.search(r"^EDGES bits=(\d+) edges=(\d+) idle=(\d+) largest=(\d+) total=(\d+) scan_flops=(\d+) rotation=([\d,]+)$",
                          output, re.M)
        if not edges:
            raise netlist_sim.CheckError("no EDGES line in the simulation log")
    except netlist_sim.CheckError as error:
        print("FAIL scan shift: %s" % error)
        return 1

    failures = 0
    bits = int(edges.group(1))
    scan_flops = summary["scan_flops"]
    traced = 0

    # each chain: what leaves scan_out is what entered scan_in, delayed by the traced length
    for chain in summary["chains"]:
        index = chain["chain"]
        length = chain["length"]
        traced += length
        if chain["fault"]:
            print("FAIL chain %d: %s" % (index, chain["fault"]))
            failures += 1
            continue
        invert = chain["inversions"] % 2
        source = loaded[index]
        sink = unloaded[index]
        compared = 0
        wrong = 0
        first_wrong = None
        for position in range(length, bits):
            expected = source[position - length]
            if invert:
                expected = "1" if expected == "0" else "0"
            compared += 1
            if sink[position] != expected:
                wrong += 1
                if first_wrong is None:
                    first_wrong = position
        if wrong or compared < length:
            seen = seen_length(source, sink, invert, bits)
            print("FAIL chain %d: %d flops traced, %d of %d bits wrong from bit %s (%s)" % (
                index, length, wrong, compared, first_wrong, seen))
            failures += 1
        else:
            print("PASS chain %d: %d flops, %d bits flushed through unchanged (%d inversions)" % (
                index, length, compared, chain["inversions"]))

    if traced != scan_flops:
        print("FAIL chain coverage: %d of %d scan flops lie on the 16 chains" % (traced, scan_flops))
        failures += 1
    else:
        print("PASS chain coverage: all %d scan flops lie on the 16 chains" % scan_flops)
    print("NOTE %d spare flops left out of the chains" % summary.get("spare_flops", 0))

    lengths = [c["length"] for c in summary["chains"]]
    print("FIGURE chain_length_min %d" % min(lengths))
    print("FIGURE chain_length_max %d" % max(lengths))

    # clock edges: none in the idle edges of the lead-in, every flop once per rotation
    edge_count = int(edges.group(2))
    idle = int(edges.group(3))
    largest = int(edges.group(4))
    total = int(edges.group(5))
    rotation = [int(v) for v in edges.group(7).split(",")]
    share = largest / scan_flops
    if edge_count != IDLE_EDGES + GROUPS * bits:
        print("FAIL edge count: %d tck edges for %d bits, expected %d" % (edge_count, bits, IDLE_EDGES + GROUPS * bits))
        failures += 1
    if idle != 0:
        print("FAIL idle edges: %d scan flops clocked in the %d idle edges" % (idle, IDLE_EDGES))
        failures += 1
    if total != bits * scan_flops:
        print("FAIL clocking: %d flop clocks in %d rotations, expected %d" % (total, bits, bits * scan_flops))
        failures += 1
    verdict = "PASS" if share <= EDGE_SHARE_LIMIT else "FAIL"
    failures += verdict == "FAIL"
    print("%s edge share: at most %d of %d scan flops (%.1f%%) clocked on one tck edge, limit %.0f%%; by group %s; %d edges" % (
        verdict, largest, scan_flops, 100 * share, 100 * EDGE_SHARE_LIMIT, "/".join(str(v) for v in rotation), edge_count))
    print("FIGURE scan_edge_share_pct %.2f" % (100 * share))
    print("simulated in %.0f s" % seconds)

    print("scan shift: %s" % ("FAIL, %d failed" % failures if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
