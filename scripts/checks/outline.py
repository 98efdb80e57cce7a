#!/usr/bin/env python3
"""Utilization at the floorplan, and outline and aspect of the placed design."""

import argparse
import os
import re
import sys

UTILIZATION = 0.48
UTILIZATION_TOLERANCE = 0.005
# The outline was frozen from the design's own cells, so the spare cells that the layout adds
# to it are counted beside the utilization, not in it.
SPARE_PREFIX = "spare_"
ASPECT = 1.2
ASPECT_TOLERANCE = 0.005


class OutlineError(Exception):
    pass


def lef_sizes(paths):
    sizes = {}
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
    return sizes, sites


def read_def(path, sizes, sites):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise OutlineError("%s has no UNITS or rectangular DIEAREA" % path)
    dbu = float(units.group(1))
    x0, y0, x1, y1 = (int(v) / dbu for v in die.groups())

    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not rows:
        raise OutlineError("%s has no rows" % path)
    core = [float("inf"), float("inf"), float("-inf"), float("-inf")]
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise OutlineError("unknown site %s" % site)
        width, height = sites[site]
        left = int(x) / dbu
        bottom = int(y) / dbu
        right = left + (int(count_x) - 1) * int(step_x) / dbu + width
        top = bottom + (int(count_y) - 1) * int(step_y) / dbu + height
        core = [min(core[0], left), min(core[1], bottom), max(core[2], right), max(core[3], top)]

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise OutlineError("%s has no COMPONENTS" % path)
    area = 0.0
    count = 0
    spare_area = 0.0
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        if master not in sizes:
            raise OutlineError("unknown master %s in %s" % (master, path))
        width, height = sizes[master]
        if name.startswith(SPARE_PREFIX):
            spare_area += width * height
            continue
        area += width * height
        count += 1
    return {"die": (x0, y0, x1, y1), "core": tuple(core), "area": area, "cells": count, "spare_area": spare_area}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan_def")
    parser.add_argument("placed_def")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    names = ["asap7_tech_1x_201209.lef", "fakeregfile_32x46.lef"]
    names += ["asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")]
    lefs = [p for p in (os.path.join(platform, n) for n in names) if os.path.exists(p)]
    try:
        if len(lefs) != 5:
            raise OutlineError("kit LEFs not found under %s (FLOW_HOME)" % platform)
        sizes, sites = lef_sizes(lefs)
        floorplan = read_def(arguments.floorplan_def, sizes, sites)
        placed = read_def(arguments.placed_def, sizes, sites)
    except (OSError, OutlineError) as error:
        print("FAIL outline: %s" % error)
        return 1

    failures = 0

    def core_area(design):
        x0, y0, x1, y1 = design["core"]
        return (x1 - x0) * (y1 - y0)

    utilization = floorplan["area"] / core_area(floorplan)
    verdict = "PASS" if abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE else "FAIL"
    failures += verdict == "FAIL"
    print("%s utilization: %.2f%% of the core at the floorplan (%d cells, taps and macros, %.1f um2 of %.1f um2), target %.0f%% within %.1f points; spare cells %.1f um2 beside it (%.2f%% with them)" % (
        verdict, 100 * utilization, floorplan["cells"], floorplan["area"], core_area(floorplan),
        100 * UTILIZATION, 100 * UTILIZATION_TOLERANCE, floorplan["spare_area"],
        100 * (floorplan["area"] + floorplan["spare_area"]) / core_area(floorplan)))
    print("FIGURE utilization_floorplan_pct %.2f" % (100 * utilization))
    print("FIGURE utilization_placed_pct %.2f" % (100 * placed["area"] / core_area(placed)))

    x0, y0, x1, y1 = placed["die"]
    width = x1 - x0
    height = y1 - y0
    aspect = width / height
    verdict = "PASS" if abs(aspect / ASPECT - 1.0) <= ASPECT_TOLERANCE else "FAIL"
    failures += verdict == "FAIL"
    print("%s aspect: die %.3f x %.3f um, width over height %.4f, target %.1f within %.1f%%" % (
        verdict, width, height, aspect, ASPECT, 100 * ASPECT_TOLERANCE))
    print("FIGURE die_width_um %.3f" % width)
    print("FIGURE die_height_um %.3f" % height)

    same = all(abs(a - b) < 1e-6 for a, b in zip(floorplan["die"], placed["die"])) and \
        all(abs(a - b) < 1e-6 for a, b in zip(floorplan["core"], placed["core"]))
    verdict = "PASS" if same else "FAIL"
    failures += not same
    print("%s outline: placed die %s and core %s %s the floorplan's" % (
        verdict, "(%.3f %.3f %.3f %.3f)" % placed["die"], "(%.3f %.3f %.3f %.3f)" % placed["core"],
        "equal" if same else "differ from"))

    print("outline: %s" % ("FAIL, %d failed" % failures if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
