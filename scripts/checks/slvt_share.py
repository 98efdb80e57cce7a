#!/usr/bin/env python3
"""Share of SLVT cells in a netlist or a placed DEF."""

import argparse
import collections
import re
import sys

SLVT_LIMIT = 0.35
CELL = re.compile(r"^(\S+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def def_masters(path):
    masters = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"^\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters.append(match.group(1))
    if not inside:
        raise ValueError("no COMPONENTS section in %s" % path)
    return masters


def verilog_masters(path):
    sys.path.insert(0, __file__.rsplit("/", 1)[0])
    import netlist
    return [i.cell for i in netlist.Netlist(path).instances.values()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v) or placed DEF (.def)")
    arguments = parser.parse_args()

    try:
        masters = def_masters(arguments.design) if arguments.design.endswith(".def") else verilog_masters(arguments.design)
    except (OSError, ValueError) as error:
        print("FAIL slvt share: %s" % error)
        return 1
    except Exception as error:  # an unreadable netlist must not pass
        print("FAIL slvt share: %s: %s" % (type(error).__name__, error))
        return 1

    flavours = collections.Counter()
    other = collections.Counter()
    physical = 0
    for master in masters:
        match = CELL.match(master)
        if not match:
            other[master] += 1
            continue
        if PHYSICAL.match(match.group(1)):
            physical += 1
            continue
        flavours[match.group(2)] += 1

    cells = sum(flavours.values())
    unknown = {m: n for m, n in other.items() if m != "fakeregfile_32x46"}
    if cells == 0 or unknown:
        print("FAIL slvt share: %d standard cells, unknown masters %s" % (cells, sorted(unknown)[:5]))
        return 1
    share = flavours["SL"] / cells
    verdict = "PASS" if share <= SLVT_LIMIT else "FAIL"
    print("%s slvt share: %d of %d standard cells are SLVT (%.1f%%), limit %.0f%%; LVT %d, RVT %d; "
          "%d taps and fillers and %d macros not counted" % (
              verdict, flavours["SL"], cells, 100 * share, 100 * SLVT_LIMIT, flavours["L"], flavours["R"],
              physical, sum(other.values())))
    print("FIGURE slvt_share_pct %.2f" % (100 * share))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
