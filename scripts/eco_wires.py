#!/usr/bin/env python3
"""Routed length and layers of each net that an ECO routed again, and how far each used spare
stands from the cells that it connects to."""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path, wanted):
    units = None
    places = {}
    routes = {}
    section = None
    text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if units is None and stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            if section is None:
                word = stripped.split(" ", 1)[0]
                if word in ("COMPONENTS", "NETS"):
                    section = word
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            text.append(stripped)
            if not stripped.endswith(";"):
                continue
            statement = " ".join(text)
            text = []
            if section == "COMPONENTS":
                match = COMPONENT.match(statement)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
            else:
                name = statement.split()[1].replace("\\", "")
                if name in wanted:
                    routes[name] = statement
    if not units:
        raise ValueError("%s has no UNITS" % path)
    return units, places, routes


def wire_length(statement, units):
    """Length of the routed segments in microns, and the layers that carry wires or vias."""
    length = 0
    layers = set()
    _, _, routing = statement.partition("+ ROUTED")
    for segment in re.split(r"\bNEW\b", routing):
        words = segment.split()
        if not words:
            continue
        layers.add(words[0])
        via = re.search(r"\)\s+(VIA\d\d|\w+_VIA\w*|VIA\w+)\b", segment)
        if via:
            layers.add("via " + via.group(1))
        points = POINT.findall(segment)
        for first, second in zip(points, points[1:]):
            x0, y0 = int(first[0]), int(first[1])
            x1 = x0 if second[0] == "*" else int(second[0])
            y1 = y0 if second[1] == "*" else int(second[1])
            length += abs(x1 - x0) + abs(y1 - y0)
    return length / units, layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="DEF after the ECO")
    parser.add_argument("nets", help="nets with changed pins, one per line with their pins, as the ECO stage writes them")
    parser.add_argument("script", help="ECO script with its eco_spare lines")
    arguments = parser.parse_args()

    pins = {}
    with open(arguments.nets) as handle:
        for line in handle:
            words = line.replace("{", " ").replace("}", " ").replace("\\", "").split()
            if words:
                pins[words[0]] = [word.rsplit("/", 1)[0] for word in words[1:]]
    spares = []
    with open(arguments.script) as handle:
        for line in handle:
            match = re.match(r"^\s*eco_spare\s+(\S+)", line)
            if match:
                spares.append(match.group(1))
    if not pins or not spares:
        print("FAIL eco wires: no nets or no spares read")
        return 1
    try:
        units, places, routes = read_def(arguments.def_file, set(pins))
    except (OSError, ValueError) as error:
        print("FAIL eco wires: %s" % error)
        return 1

    print("%-28s %9s  %s" % ("net", "length um", "layers"))
    longest = (0, "")
    for name in sorted(pins, key=lambda net: -wire_length(routes.get(net, ""), units)[0]):
        if name not in routes:
            print("FAIL eco wires: %s is not in %s" % (name, arguments.def_file))
            return 1
        length, layers = wire_length(routes[name], units)
        print("%-28s %9.2f  %s" % (name, length, " ".join(sorted(layers))))
        if name.startswith("eco_") and length > longest[0]:
            longest = (length, name)
    print("longest ECO net: %s, %.2f um" % (longest[1], longest[0]))

    farthest = (0, "", "")
    for spare in spares:
        x, y = places[spare]
        for net, cells in pins.items():
            if spare not in cells or net.startswith("spare_"):
                continue
            for cell in cells:
                if cell.startswith("spare_") or cell not in places:
                    continue
                distance = (abs(places[cell][0] - x) + abs(places[cell][1] - y)) / units
                if distance > farthest[0]:
                    farthest = (distance, spare, cell)
    print("farthest spare from a cell it serves: %s to %s, %.2f um apart (cell origins, x plus y)" % (
        farthest[1], farthest[2], farthest[0]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
