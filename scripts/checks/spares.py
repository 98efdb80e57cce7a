#!/usr/bin/env python3
"""Spare cells keep their floorplan places and stay off the functional nets."""

import argparse
import re
import sys

PREFIX = "spare_"
GROUP = re.compile(r"^(spare_\d+_\d+)_")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(?:.*?\+\s+(FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
TIE_MASTER = re.compile(r"^TIE(LO|HI)")
GATE_OUTPUT = ("GCLK",)
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}


def statements(handle, section):
    """Each statement of a DEF section, cut at the first '+' unless whole is asked for."""
    inside = False
    text = []
    for line in handle:
        stripped = line.strip()
        if not inside:
            if stripped.startswith(section + " "):
                inside = True
            continue
        if stripped.startswith("END " + section):
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    components = {}
    nets = {}
    with open(path) as handle:
        for statement in statements(handle, "COMPONENTS"):
            match = COMPONENT.match(statement)
            if not match:
                raise ValueError("unread component in %s: %s" % (path, statement[:120]))
            name = match.group(1).replace("\\", "")
            place = None
            if match.group(3):
                place = (match.group(3), int(match.group(4)), int(match.group(5)), match.group(6))
            components[name] = {"master": match.group(2), "place": place}
        for statement in statements(handle, "NETS"):
            head, _, tail = statement.partition(" + ")
            name = head.split()[1].replace("\\", "")
            use = re.search(r"\+\s+USE\s+(\w+)", " + " + tail)
            pins = [(inst.replace("\\", ""), pin) for inst, pin in CONNECTION.findall(head)]
            nets[name] = {"pins": pins, "use": use.group(1) if use else "SIGNAL"}
    if not components:
        raise ValueError("%s has no components" % path)
    return components, nets


ECO_SPARE = re.compile(r"^\s*eco_spare\s+(\S+)\s+\{([^}]*)\}\s*$")


def read_used(path):
    """Spare pins that an ECO script connects, with their nets."""
    used = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip().startswith("eco_spare"):
                continue
            match = ECO_SPARE.match(line)
            words = match.group(2).split() if match else []
            if not match or not words or len(words) % 2:
                raise ValueError("%s line %d: unread eco_spare line" % (path, number))
            for pin, net in zip(words[::2], words[1::2]):
                used[(match.group(1), pin)] = net
    if not used:
        raise ValueError("%s connects no spare" % path)
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="DEF in which the spares were placed")
    parser.add_argument("stages", nargs="*", help="DEFs of the later stages")
    parser.add_argument("--used", help="ECO script whose eco_spare lines connect spares")
    parser.add_argument("--eco-stages", nargs="+", default=[], help="DEFs after that ECO")
    arguments = parser.parse_intermixed_args()

    used = {}
    if arguments.used:
        try:
            used = read_used(arguments.used)
        except (OSError, ValueError) as error:
            print("FAIL spares: %s" % error)
            return 1
        print("ECO %s uses %d spares, %d pins" % (arguments.used, len({inst for inst, _ in used}), len(used)))
    elif arguments.eco_stages:
        print("FAIL spares: DEFs after an ECO need the ECO script (--used)")
        return 1

    try:
        components, _ = read_def(arguments.reference)
    except (OSError, ValueError) as error:
        print("FAIL spares: %s" % error)
        return 1
    spares = {name: value for name, value in components.items() if name.startswith(PREFIX)}
    if not spares:
        print("FAIL spares: no instance named %s* in %s" % (PREFIX, arguments.reference))
        return 1
    unfixed = [name for name, value in spares.items() if not value["place"] or value["place"][0] not in ("FIXED", "FIRM")]
    mix = {}
    for value in spares.values():
        mix[value["master"]] = mix.get(value["master"], 0) + 1
    groups = {GROUP.match(name).group(1) for name in spares if GROUP.match(name)}
    print("spares: %d cells in %d groups in %s: %s" % (len(spares), len(groups), arguments.reference,
                                                        ", ".join("%s %d" % item for item in sorted(mix.items()))))
    failures = 0
    if unfixed:
        print("FAIL placement status: %d spares not fixed in %s, such as %s" % (len(unfixed), arguments.reference, unfixed[0]))
        failures += 1

    for path in [arguments.reference] + arguments.stages + arguments.eco_stages:
        listed = used if path in arguments.eco_stages else {}
        try:
            stage_components, nets = read_def(path)
        except (OSError, ValueError) as error:
            print("FAIL %s: %s" % (path, error))
            failures += 1
            continue

        # place, orientation and master against the floorplan
        moved = []
        for name, value in sorted(spares.items()):
            now = stage_components.get(name)
            if now is None:
                moved.append("%s missing" % name)
            elif now["master"] != value["master"]:
                moved.append("%s is %s, placed as %s" % (name, now["master"], value["master"]))
            elif not now["place"] or now["place"][0] not in ("FIXED", "FIRM") or now["place"][1:] != value["place"][1:]:
                moved.append("%s at %s, placed at %s" % (name, now["place"], value["place"]))
        extra = sorted(n for n in stage_components if n.startswith(PREFIX) and n not in spares)
        moved += ["%s not placed in the floorplan" % name for name in extra]
        if moved:
            print("FAIL %s: %d spares moved, changed or missing, such as %s" % (path, len(moved), moved[0]))
            failures += 1
        else:
            print("PASS %s: all %d spares fixed where the floorplan put them" % (path, len(spares)))

        # each net on a spare pin: its group's tie net, or for a flop's clock a clock net
        faults = []
        tie_nets = 0
        clock_pins = 0
        seen = set()
        for name, net in nets.items():
            on_spares = [(inst, pin) for inst, pin in net["pins"] if inst.startswith(PREFIX)]
            for inst, pin in on_spares:
                if (inst, pin) in listed:
                    seen.add((inst, pin))
                    if listed[(inst, pin)] != name:
                        faults.append("%s/%s is on %s, the ECO puts it on %s" % (inst, pin, name, listed[(inst, pin)]))
            on_spares = [(inst, pin) for inst, pin in on_spares if (inst, pin) not in listed]
            if not on_spares:
                continue
            if any((inst, pin) in listed for inst, pin in net["pins"]):
                faults.append("%s joins %s/%s, which the ECO does not list, to an ECO net" % (name, on_spares[0][0], on_spares[0][1]))
                continue
            others = [(inst, pin) for inst, pin in net["pins"] if not inst.startswith(PREFIX)]
            clock_loads = [(inst, pin) for inst, pin in on_spares if pin == "CLK"]
            if clock_loads and len(clock_loads) == len(on_spares):
                drivers = [(inst, pin) for inst, pin in others if pin in GATE_OUTPUT]
                if net["use"] != "CLOCK" and not drivers:
                    faults.append("clock pin %s/%s on %s, which is neither a clock net nor a gate output" % (
                        clock_loads[0][0], clock_loads[0][1], name))
                clock_pins += len(clock_loads)
                continue
            if clock_loads:
                faults.append("%s joins clock pin %s/%s with other spare pins" % (name, clock_loads[0][0], clock_loads[0][1]))
            if others:
                faults.append("%s joins %s/%s to %s/%s" % (name, on_spares[0][0], on_spares[0][1], others[0][0], others[0][1]))
                continue
            groups_here = {GROUP.match(inst).group(1) if GROUP.match(inst) else inst for inst, _ in on_spares}
            ties = [(inst, pin) for inst, pin in on_spares if TIE_MASTER.match(stage_components.get(inst, {}).get("master", ""))]
            outputs = [(inst, pin) for inst, pin in on_spares if pin in OUTPUT_PINS and (inst, pin) not in ties]
            if outputs:
                faults.append("%s joins output %s/%s to its tie cell" % (name, outputs[0][0], outputs[0][1]))
            elif len(groups_here) != 1:
                faults.append("%s joins spares of %d groups" % (name, len(groups_here)))
            elif len(ties) != 1:
                faults.append("%s has %d tie outputs on spare pins %s" % (name, len(ties), on_spares[0]))
            else:
                tie_nets += 1
        missing = sorted(set(listed) - seen)
        faults += ["%s/%s is on no net, the ECO puts it on %s" % (inst, pin, listed[(inst, pin)]) for inst, pin in missing]
        if listed and not faults:
            print("PASS %s: %d spare pins on the nets that the ECO lists" % (path, len(listed)))
        if faults:
            print("FAIL %s: %d spare nets joined to other logic, such as %s" % (path, len(faults), faults[0]))
            failures += 1
        else:
            print("PASS %s: %d tie nets, each inside its own group, %d flop clocks on clock nets, outputs open" % (
                path, tie_nets, clock_pins))

    print("%s spares" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
