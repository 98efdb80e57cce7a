#!/usr/bin/env python3
"""Memory BIST on the eight SRAMs and the TAP's IDCODE and BYPASS, in simulation of a netlist."""

import argparse
import re
import sys

import netlist_sim

IDCODE = 0x20A51001
SRAMS = 8


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("build")
    parser.add_argument("--simulate", required=True, help="simulator command, completed by a file list and plusargs")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--sram-model", help="replace the SRAM model, for a bad-input case")
    parser.add_argument("--design", default="design.json", help="design description of the grade, for the core period")
    arguments = parser.parse_args()

    try:
        period = netlist_sim.announce(arguments.design)
        files, _ = netlist_sim.prepare(arguments.netlist, arguments.build, arguments.sram_model)
        output, seconds = netlist_sim.run(arguments.simulate, files, ["+mode=bist"],
                                          arguments.build + "/bist.log", arguments.timeout, period)
        idcode = re.search(r"^TAP idcode=([0-9a-fA-Fx]{8})$", output, re.M)
        idcode_after = re.search(r"^TAP idcode_after=([0-9a-fA-Fx]{8})$", output, re.M)
        bypass = re.search(r"^TAP bypass_in=([0-9a-fA-F]{6}) bypass_out=([0-9a-fA-Fx]{6})$", output, re.M)
        status = re.search(r"^BIST status=\S+ done=(\S) pass=(\S+) fail=(\S+) tck_cycles=(\d+)$", output, re.M)
        if not (idcode and idcode_after and bypass and status):
            raise netlist_sim.CheckError("TAP or BIST lines missing from %s/bist.log" % arguments.build)
    except netlist_sim.CheckError as error:
        print("FAIL bist and tap: %s" % error)
        return 1

    failures = 0

    def judge(passed, text):
        nonlocal failures
        failures += not passed
        print("%s %s" % ("PASS" if passed else "FAIL", text))

    def number(text):
        return int(text, 16) if re.fullmatch(r"[0-9a-fA-F]+", text) else None

    judge(number(idcode.group(1)) == IDCODE and number(idcode_after.group(1)) == IDCODE,
          "tap idcode: read 0x%s after reset and 0x%s after the BIST run, expected 0x%08X" % (
              idcode.group(1), idcode_after.group(1), IDCODE))
    sent = number(bypass.group(1))
    seen = number(bypass.group(2))
    judge(seen is not None and seen == (sent << 1) & 0xFFFFFF,
          "tap bypass: 0x%s in, 0x%s out, expected the input one bit later (0x%06X)" % (
              bypass.group(1), bypass.group(2), (sent << 1) & 0xFFFFFF))
    done, passed, failed = status.group(1), number(status.group(2)), number(status.group(3))
    full = (1 << SRAMS) - 1
    judge(done == "1" and passed == full and failed == 0,
          "memory bist: done %s, pass 0x%s, fail 0x%s, expected done with all %d SRAMs passing" % (
              done, status.group(2), status.group(3), SRAMS))
    print("FIGURE bist_srams_passed %d" % (bin(passed).count("1") if passed is not None and done == "1" else 0))
    print("simulated in %.0f s" % seconds)
    print("bist and tap: %s" % ("FAIL, %d failed" % failures if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
