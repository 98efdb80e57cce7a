#!/usr/bin/env python3
"""Capture at several phases of the functional clocks to tck: pulses, SRAM collisions, unknown bits and repeatability."""

import argparse
import re
import sys

import netlist_sim

# start offsets against tck: core_clk at sevenths of its period, fabric_clk at multiples of 350 ps
FABRIC_PHASES = [0, 700, 1400, 2100, 350, 1050, 1750]
CAPTURE_PULSES = 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("build")
    parser.add_argument("--simulate", required=True, help="simulator command, completed by a file list and plusargs")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--idle-edges", type=int, default=6, help="tck edges of the shift lead-in, before group 0")
    parser.add_argument("--design", default="design.json", help="design description of the grade, for the core period")
    arguments = parser.parse_args()

    try:
        period = netlist_sim.announce(arguments.design)
        files, summary = netlist_sim.prepare(arguments.netlist, arguments.build)
    except netlist_sim.CheckError as error:
        print("FAIL capture: %s" % error)
        return 1

    # each phase: two pulses per root, no SRAM collision, no unknown bit captured
    phases = [(round(1000 * period * k / len(FABRIC_PHASES)), fabric) for k, fabric in enumerate(FABRIC_PHASES)]
    print("core_clk phases %s ps" % ", ".join(str(core) for core, _ in phases))
    failures = 0
    responses = {}
    loaded = None
    for core_phase, fabric_phase in phases:
        name = "capture_%d_%d" % (core_phase, fabric_phase)
        where = "at core +%d ps, fabric +%d ps" % (core_phase, fabric_phase)
        try:
            output, seconds = netlist_sim.run(
                arguments.simulate, files,
                ["+mode=capture", "+pattern_seed=%d" % arguments.seed, "+idle_edges=%d" % arguments.idle_edges,
                 "+core_phase_ps=%d" % core_phase, "+fabric_phase_ps=%d" % fabric_phase],
                "%s/%s.log" % (arguments.build, name), arguments.timeout, period, judge_collisions=True)
            pulses = re.search(r"^CAPTURE core_pulses=(\d+) fabric_pulses=(\d+)", output, re.M)
            if not pulses:
                raise netlist_sim.CheckError("no CAPTURE line in %s.log" % name)
            response = netlist_sim.bit_rows(output, "RESPONSE")
            this_load = netlist_sim.bit_rows(output, "LOADED")
        except netlist_sim.CheckError as error:
            print("FAIL capture %s: %s" % (where, error))
            failures += 1
            continue
        if loaded is None:
            loaded = this_load
        elif this_load != loaded:
            print("FAIL capture %s: the loaded pattern differs from the first run's" % where)
            failures += 1
        responses[(core_phase, fabric_phase)] = response

        core_pulses, fabric_pulses = int(pulses.group(1)), int(pulses.group(2))
        verdict = "PASS" if core_pulses == CAPTURE_PULSES and fabric_pulses == CAPTURE_PULSES else "FAIL"
        failures += verdict == "FAIL"
        print("%s capture pulses %s: %d core and %d fabric pulses, expected %d each (%.0f s)" % (
            verdict, where, core_pulses, fabric_pulses, CAPTURE_PULSES, seconds))

        collisions = netlist_sim.sram_collisions(output)
        if collisions:
            failures += 1
            print("FAIL capture sram %s: %d read and write collisions flagged by the SRAM model, first: %s" % (
                where, len(collisions), collisions[0]))

        unknown = sum(row.count("x") for row in response.values())
        if unknown:
            failures += 1
            chains = [chain for chain, row in sorted(response.items()) if "x" in row]
            first = chains[0]
            print("FAIL capture unknown %s: %d unknown bits in the response, on chains %s (chain %d from bit %d)" % (
                where, unknown, ",".join(str(c) for c in chains), first, response[first].index("x")))
        elif not collisions:
            print("PASS capture response %s: no SRAM collision, no unknown bit in %d bits" % (
                where, sum(len(row) for row in response.values())))

    if not responses:
        print("FAIL capture: no phase gave a response")
        print("capture: FAIL, %d failed" % failures)
        return 1

    # every phase must give the first phase's response
    reference_key = next(key for key in phases if key in responses)
    reference = responses[reference_key]
    total_bits = sum(len(row) for row in reference.values())
    differing = 0
    for key, response in responses.items():
        mismatches = sum(a != b for chain in range(len(reference)) for a, b in zip(reference[chain], response[chain]))
        if mismatches:
            differing += 1
            print("FAIL capture response at core +%d ps, fabric +%d ps: %d of %d bits differ from the response at +%d/+%d ps" % (
                key[0], key[1], mismatches, total_bits, reference_key[0], reference_key[1]))
    failures += differing

    # without a capture the response would continue the loaded stream, so the differences count the captured bits
    changed = 0
    for chain in summary["chains"]:
        length = chain["length"]
        stream = loaded[chain["chain"]]
        response = reference[chain["chain"]]
        flip = chain["inversions"] % 2
        for position in range(min(length, len(response))):
            source = len(stream) + position - length
            if source < 0:
                continue
            expected = stream[source] if not flip else "10"[int(stream[source])]
            changed += response[position] != expected
    if changed == 0:
        print("FAIL capture effect: the response equals the loaded pattern, so nothing was captured")
        failures += 1

    if len(responses) < len(phases):
        print("FAIL capture repeatability: only %d of %d phases gave a response" % (len(responses), len(phases)))
        failures += 1
    elif not differing:
        print("PASS capture repeatability: %d phases give the same %d-bit response; %d bits changed by the capture" % (
            len(phases), total_bits, changed))
    print("FIGURE capture_phases_differing %d" % differing)
    print("capture: %s" % ("FAIL, %d failed" % failures if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
