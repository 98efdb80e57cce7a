#!/usr/bin/env python3

import argparse
import glob
import re
import sys

# The model writer leaves every delay arc at nominal delay whatever set_timing_derate holds,
# while its setup, hold, pulse width and period checks come out of the derated timing. The
# delay tables are scaled here as the timer scales the same paths inside the block. Each arc
# comes as a pair of timing groups, and the one with an sdf_cond holds the early times.
DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall",
               "max_clock_tree_path", "min_clock_tree_path"}
CHECK_TYPES = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising",
               "recovery_falling", "removal_rising", "removal_falling", "min_pulse_width", "minimum_period"}
DELAY_TABLES = ("cell_rise", "cell_fall")
GUARDED_TYPES = {"setup_rising", "setup_falling", "hold_rising", "hold_falling"}
CHECK_TABLES = ("rise_constraint", "fall_constraint")


def block_derates(paths):
    factors = {}
    scoped = []
    for path in paths:
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
        for line in text.splitlines():
            fields = line.split("#")[0].split()
            if not fields or fields[0] != "set_timing_derate":
                continue
            if "[" in line:
                scoped.append("%s: %s" % (path, " ".join(fields)))
                continue
            if len(fields) != 3 or fields[1] not in ("-early", "-late"):
                sys.exit("%s: no rule for this derate: %s" % (path, " ".join(fields)))
            kind, value = fields[1][1:], float(fields[2])
            if factors.get(kind, value) != value:
                sys.exit("%s: a second %s derate of %g against %g" % (path, kind, value, factors[kind]))
            factors[kind] = value
    for kind in ("early", "late"):
        if kind not in factors:
            sys.exit("no design-wide %s derate in %s" % (kind, " ".join(paths)))
    return factors, scoped


def number(value):
    text = "%.2f" % value
    text = text.rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def scale_values(table, factor, offset=0.0):
    def scaled(match):
        return number(float(match.group(0)) * factor + offset)

    head, _, rest = table.partition("values(")
    body, _, tail = rest.partition(");")
    return head + "values(" + re.sub(r"-?[0-9]+(?:\.[0-9]+)?(?:e[-+]?[0-9]+)?", scaled, body) + ");" + tail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="model as the writer left it")
    parser.add_argument("target", help="model with derated delay arcs")
    parser.add_argument("--constraints", required=True, help="folder of the block's SDC files")
    parser.add_argument("--check-guard", type=float, default=0.0, help="added to every setup and hold check, in ps")
    arguments = parser.parse_args()

    factors, scoped = block_derates(sorted(glob.glob(arguments.constraints + "/*.sdc")))
    with open(arguments.source) as handle:
        text = handle.read()
    counts = {"early": 0, "late": 0, "check": 0, "guarded": 0}
    sides = {}
    pin = [None]

    def derate_group(match):
        group = match.group(0)
        if match.group(2):
            pin[0] = match.group(2)
            return group
        kind = re.search(r"timing_type : (\w+);", group)
        kind = kind.group(1) if kind else "combinational"
        if kind in CHECK_TYPES:
            counts["check"] += 1
            if kind not in GUARDED_TYPES or not arguments.check_guard:
                return group
            pattern = r"(%s)\(\w+\) \{.*?\}" % "|".join(CHECK_TABLES)
            guarded = re.sub(pattern, lambda table: scale_values(table.group(0), 1.0, arguments.check_guard), group, flags=re.S)
            if guarded == group:
                sys.exit("%s: a %s check without a constraint table" % (arguments.source, kind))
            counts["guarded"] += 1
            return guarded
        if kind not in DELAY_TYPES:
            sys.exit("%s: no rule for timing_type %s" % (arguments.source, kind))
        side = "early" if "sdf_cond" in group or kind == "min_clock_tree_path" else "late"
        counts[side] += 1
        if not kind.endswith("clock_tree_path"):
            related = re.search(r'related_pin : "([^"]+)";', group)
            key = (pin[0], related.group(1) if related else None, kind)
            sides.setdefault(key, []).append(side)
        pattern = r"(%s)\(\w+\) \{.*?\}" % "|".join(DELAY_TABLES)
        tables = re.sub(pattern, lambda table: scale_values(table.group(0), factors[side]), group, flags=re.S)
        if tables == group:
            sys.exit("%s: a %s arc without a delay table" % (arguments.source, kind))
        return tables

    groups = re.compile(r'^( *)timing\(\) \{\n.*?^\1\}\n|^ *pin\("([^"]+)"\) \{', re.S | re.M)
    text = groups.sub(derate_group, text)
    if not counts["early"] or not counts["late"] or not counts["check"]:
        sys.exit("%s: %d early and %d late delay arcs, %d checks" % (
            arguments.source, counts["early"], counts["late"], counts["check"]))
    unpaired = [key for key, found in sides.items() if sorted(found) != ["early", "late"]]
    if unpaired:
        sys.exit("%s: %d arcs without one early and one late group, such as %s to %s (%s)" % (
            (arguments.source, len(unpaired)) + unpaired[0][1::-1] + unpaired[0][2:]))

    note = "  /* Delay arcs carry the block's OCV derate, early %g and late %g; setup and hold checks carry %g ps of guard band. */\n" % (
        factors["early"], factors["late"], arguments.check_guard)
    head, mark, rest = text.partition("{\n")
    if not head.startswith(("library", "/*")) or not mark:
        sys.exit("%s: no library group" % arguments.source)
    with open(arguments.target, "w") as handle:
        handle.write(head + mark + note + rest)
    print("%s: %d early arcs at %g, %d late arcs at %g, %d checks, %d of them with %g ps of guard band" % (
        arguments.target, counts["early"], factors["early"], counts["late"], factors["late"], counts["check"],
        counts["guarded"], arguments.check_guard))
    for line in scoped:
        print("left to the cells that it names: " + line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
