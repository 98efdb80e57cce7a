#!/usr/bin/env python3
"""Digests of a DEF's netlist, placement and wiring, to tell whether two layouts are the same."""

import argparse
import hashlib
import re
import sys

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(?:.*?\+\s+(FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS")


def statements(path):
    """Each statement of the sections that the digests read, with its section."""
    section = None
    text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                word = stripped.split(" ", 1)[0]
                if word in SECTIONS:
                    section = word
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            text.append(stripped)
            if stripped.endswith(";"):
                yield section, " ".join(text)
                text = []


def digests(path):
    netlist = []
    placement = []
    wiring = []
    counts = {"components": 0, "nets": 0}
    for section, statement in statements(path):
        if section == "COMPONENTS":
            match = COMPONENT.match(statement)
            if not match:
                raise ValueError("unread component: %s" % statement[:120])
            name, master = match.group(1), match.group(2)
            netlist.append("cell %s %s" % (name, master))
            placement.append("%s %s %s %s %s" % (name, match.group(3), match.group(4), match.group(5), match.group(6)))
            counts["components"] += 1
        elif section == "PINS":
            placement.append("pin " + statement)
        elif section == "NETS":
            head, _, routing = statement.partition(" + ")
            name = head.split()[1]
            pins = sorted("%s/%s" % pair for pair in CONNECTION.findall(head))
            netlist.append("net %s %s" % (name, " ".join(pins)))
            wiring.append("%s %s" % (name, routing))
            counts["nets"] += 1
        else:
            wiring.append("special " + statement)
    if not counts["components"]:
        raise ValueError("no components in %s" % path)
    result = {}
    for label, lines in (("netlist", netlist), ("placement", placement), ("wiring", wiring)):
        result[label] = hashlib.sha256("\n".join(sorted(lines)).encode()).hexdigest()
    return result, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--expect", help="file of recorded digests to compare with")
    arguments = parser.parse_args()
    try:
        result, counts = digests(arguments.def_file)
    except (OSError, ValueError) as error:
        print("FAIL digest: %s" % error)
        return 1
    for label, value in result.items():
        print("%s %s" % (label, value))
    print("# %d components, %d nets in %s" % (counts["components"], counts["nets"], arguments.def_file))
    if not arguments.expect:
        return 0
    expected = {}
    with open(arguments.expect) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                label, value = line.split()
                expected[label] = value
    failures = 0
    for label in ("netlist", "placement", "wiring"):
        if label not in expected:
            print("FAIL %s: no recorded digest in %s" % (label, arguments.expect))
            failures += 1
        elif expected[label] != result[label]:
            print("FAIL %s: %s, recorded %s" % (label, result[label][:16], expected[label][:16]))
            failures += 1
        else:
            print("PASS %s: equal to the recorded digest" % label)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
