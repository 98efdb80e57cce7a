#!/usr/bin/env python3
"""Read-back of the hand-off views, and the timing model against the block's own timing."""

import argparse
import concurrent.futures
import fnmatch
import os
import re
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "checks"))
from netlist import Netlist, trace_chains  # noqa: E402

# A model figure may be optimistic against the block's own by a quarter of the hold uncertainty
# at most, so that a model error cannot take up a top's hold margin. It may be pessimistic by up
# to the share of the port clock's period that the OCV derate already takes.
OPTIMISM_PS = 2.0
PESSIMISM_SHARE = 0.05

CORNERS = ("ss", "ff")
MODES = ("func", "shift", "capture")
SCAN_CHAINS = 16
CHAIN_BALANCE = 0.02
SUPPLY_LAYER = "M9"
# the kit ships the payload SRAM without a layout
SRAM_MASTER = "fakeregfile_32x46"
OBSTRUCTED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8")
PIN_REACH = 0.2

# edge and layer of each port, from the floorplan's pin table
PIN_EDGES = (
    ("disp_*", "north", "M5"),
    ("core_clk", "north", "M5"),
    ("core_rst_n", "north", "M5"),
    ("iss_*", "south", "M5"),
    ("lret_*", "east", "M4"),
    ("ahb_*", "west", "M4"),
    ("fabric_*", "west", "M4"),
    ("tck", "west", "M4"),
    ("tms", "west", "M4"),
    ("tdi", "west", "M4"),
    ("tdo", "west", "M4"),
    ("trst_n", "west", "M4"),
    ("test_mode", "west", "M4"),
    ("scan_*", "west", "M4"),
)

# each asynchronous reset is compared as an input of the domain that it resets
RESET_CLOCKS = {"core_rst_n": "core_clk", "fabric_rst_n": "fabric_clk", "trst_n": "test_clk"}


class Report:
    def __init__(self):
        self.faults = []

    def fail(self, view, message):
        self.faults.append("FAIL %s: %s" % (view, message))
        print(self.faults[-1])


def sdc_statements(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    return [" ".join(line.split()) for line in text.splitlines() if line.strip() and not line.startswith("#")]


def write_wrapper(netlist, path):
    buses = {}
    for port, direction in netlist.ports.items():
        match = re.match(r"^(\w+)\[(\d+)\]$", port)
        base, bit = (match.group(1), int(match.group(2))) if match else (port, None)
        buses.setdefault(base, [direction, []])[1].append(bit)
    lines = ["module shikra_iq_wrapper (%s);" % ", ".join(sorted(buses))]
    for base in sorted(buses):
        direction, bits = buses[base]
        width = "" if bits == [None] else "[%d:%d] " % (max(bits), min(bits))
        lines.append("  %s %s%s;" % (direction, width, base))
    connections = ",\n".join("    .%s(%s)" % (base, base) for base in sorted(buses))
    lines += ["", "  %s u_block (\n%s\n  );" % (netlist.module, connections), "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_port_constraints(view_sdc, ports, work):
    """Both sides' constraints, taken from the view's without its port budgets, and the zero delays."""
    block = []
    model = []
    clocks = {}
    periods = {}
    for statement in sdc_statements(view_sdc):
        command = statement.split()[0]
        if command == "create_clock":
            periods[re.search(r"-name (\S+)", statement).group(1)] = float(re.search(r"-period (\S+)", statement).group(1))
        inner = re.search(r"get_pins|get_cells|get_lib_cells", statement)
        if command in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", statement)
            port = re.search(r"\[get_ports \{(\S+)\}\]$", statement)
            if not clock or not port:
                raise ValueError("unparsed port delay: %s" % statement[:120])
            clocks.setdefault(port.group(1), set()).add(clock.group(1))
        elif command in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"):
            # the bounds of the asynchronous inputs give way to the zero delays, their hold exceptions stay
            if "get_ports" not in statement or (command == "set_false_path" and "-hold" in statement):
                block.append(statement)
                if not inner:
                    model.append(statement)
        elif command in ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_load",
                         "set_driving_cell", "set_clock_groups", "set_case_analysis"):
            block.append(statement)
            if not inner:
                model.append(statement)
        elif command == "set_timing_derate":
            # The model's arcs and checks already carry the block's derates. The chip's own derate
            # is kept off the model's cell, so that the block's variation is not counted twice.
            block.append(statement)
            if not inner:
                side = re.search(r"-(early|late) ", statement)
                if not side:
                    raise ValueError("unparsed derate: %s" % statement[:120])
                model.append(statement)
                model.append("set_timing_derate -cell_delay -%s 1.0 [get_lib_cells */shikra_iq]" % side.group(1))
        elif command == "current_design":
            block.append(statement)
        else:
            raise ValueError("no rule for this line of %s: %s" % (view_sdc, statement[:120]))
    for port, clock in RESET_CLOCKS.items():
        clocks.setdefault(port, set()).add(clock)
    zero = []
    for port in sorted(clocks):
        command = "set_output_delay" if ports.get(port) == "output" else "set_input_delay"
        for clock in sorted(clocks[port]):
            zero.append("%s 0 -clock [get_clocks {%s}] -add_delay [get_ports {%s}]" % (command, clock, port))
    for name, lines in (("ports_block.sdc", block), ("ports_model.sdc", model), ("ports_zero.tcl", zero)):
        with open(os.path.join(work, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return periods, {port: sorted(names)[0] for port, names in clocks.items()}


def run_session(viewer, views, work, role, mode, corner, timeout):
    name = "%s_%s_%s" % (role, mode, corner)
    environment = dict(os.environ, VIEWS_DIR=views, COMPARE_DIR=work, COMPARE_ROLE=role,
                       COMPARE_MODE=mode, COMPARE_CORNER=corner)
    log = os.path.join(work, name + ".log")
    command = [viewer, "-exit", "-no_splash", "-threads", "1", "scripts/compare_views.tcl"]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return name, "timed out after %d s" % timeout
    with open(log) as handle:
        errors = [line for line in handle if re.search(r"\[ERROR|^Error", line)]
    if status != 0 or errors:
        return name, "exit %d, %s" % (status, errors[-1].strip() if errors else "no error line")
    return name, None


def read_ports(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[1] == "unconnected":
                figures[(fields[0], "unconnected")] = None
            else:
                figures[(fields[0], fields[1])] = float(fields[2])
    return figures


def read_summary(path):
    summary = {}
    with open(path) as handle:
        for line in handle:
            key, _, rest = line.strip().partition(" ")
            summary.setdefault(key, []).append(rest)
    return summary


def number_after(label, text):
    match = re.search(label + r"\s+(-?[0-9.]+(?:e[-+]?[0-9]+)?)", text)
    if not match:
        raise ValueError("no '%s' in: %s" % (label, text[:200]))
    return float(match.group(1))


def check_netlist(report, netlist):
    chains = trace_chains(netlist, SCAN_CHAINS)
    lengths = []
    for chain in chains:
        if chain["fault"]:
            report.fail("netlist", "scan chain %d: %s" % (chain["chain"], chain["fault"]))
        lengths.append(len(chain["flops"]))
    for chain in chains:
        if not chain["fault"]:
            print("netlist: chain %d, %d flops, %s" % (chain["chain"], len(chain["flops"]),
                                                     "inverting" if chain["inversions"] % 2 else "not inverting"))
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        print("netlist: %d ports, %d instances, %d scan chains of %d to %d flops (%.2f%%)" % (
            len(netlist.ports), len(netlist.instances), len(chains), min(lengths), max(lengths), 100 * spread))
        if spread > CHAIN_BALANCE:
            report.fail("netlist", "scan chains differ by %.2f%% in length" % (100 * spread))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def check_abstract(report, path, netlist, sources):
    pins = {}
    obstructions = {}
    liberty = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "size":
                width, height = float(fields[1]), float(fields[2])
            elif fields[0] == "pin":
                name, direction, use, layer = fields[1:5]
                pins.setdefault(name, {"direction": direction, "use": use, "shapes": []})["shapes"].append(
                    (layer, tuple(float(value) for value in fields[5:9])))
            elif fields[0] == "obstruction":
                obstructions.setdefault(fields[1], []).append(tuple(float(value) for value in fields[2:6]))
            elif fields[0] == "liberty":
                liberty[fields[1]] = fields[2]
    signals = {name: pin for name, pin in pins.items() if pin["use"] in ("SIGNAL", "CLOCK")}
    print("abstract: %.3f by %.3f um, %d signal pins, supply pins %s" % (
        width, height, len(signals), ", ".join(sorted(set(pins) - set(signals)))))

    # the same ports in the LEF, the Liberty model and the netlist
    for name in sorted(set(netlist.ports) ^ set(signals)):
        report.fail("abstract", "port %s is in %s only" % (name, "the netlist" if name in netlist.ports else "the LEF"))
    buses = {re.sub(r"\[\d+\]$", "", name) for name in netlist.ports}
    for name in sorted(set(netlist.ports) - set(liberty)):
        report.fail("model", "port %s has no pin in the Liberty" % name)
    for name in sorted(set(liberty) - set(netlist.ports) - buses):
        report.fail("model", "Liberty pin %s is no port of the netlist" % name)

    # each signal pin on its edge and layer, and reachable past the obstructions
    counts = {}
    for name, pin in sorted(signals.items()):
        expected = [(edge, layer) for pattern, edge, layer in PIN_EDGES if fnmatch.fnmatchcase(name, pattern)]
        if not expected:
            report.fail("abstract", "port %s has no edge in the pin table" % name)
            continue
        edge, layer = expected[0]
        if pin["direction"] != netlist.ports.get(name, "").upper():
            report.fail("abstract", "pin %s is %s, the netlist port %s" % (name, pin["direction"], netlist.ports.get(name)))
        for shape_layer, box in pin["shapes"]:
            touches = {"west": box[0] == 0.0, "east": box[2] == width, "south": box[1] == 0.0, "north": box[3] == height}
            if shape_layer != layer or not touches[edge]:
                report.fail("abstract", "pin %s lies on %s at %s, expected on %s at the %s edge" % (
                    name, shape_layer, box, layer, edge))
            for blocked in obstructions.get(shape_layer, []):
                if overlap(blocked, box):
                    report.fail("abstract", "pin %s is covered by an obstruction on %s" % (name, shape_layer))
        counts[(edge, layer)] = counts.get((edge, layer), 0) + 1
    print("abstract: pins by edge " + ", ".join("%s %s %d" % (edge, layer, count) for (edge, layer), count in sorted(counts.items())))

    # lower layers blocked all over but for the pins' reach, the top layer between the straps
    die = width * height
    for layer in OBSTRUCTED_LAYERS:
        covered = sum(area(box) for box in obstructions.get(layer, []))
        open_strip = max(width, height) * PIN_REACH * 2
        if covered < die - open_strip:
            report.fail("abstract", "%s is blocked over %.1f of %.1f um2" % (layer, covered, die))
    straps = []
    for name in ("VDD", "VSS"):
        if name not in pins:
            report.fail("abstract", "no %s pin" % name)
            continue
        for layer, box in pins[name]["shapes"]:
            if layer != SUPPLY_LAYER:
                report.fail("abstract", "%s has a shape on %s, expected %s only" % (name, layer, SUPPLY_LAYER))
            straps.append((name, box))
    gaps = obstructions.get(SUPPLY_LAYER, [])
    if abs(sum(area(box) for _, box in straps) + sum(area(box) for box in gaps) - die) > 0.01 * die:
        report.fail("abstract", "%s straps and obstructions do not tile the block" % SUPPLY_LAYER)
    for _, box in straps:
        if any(overlap(box, gap) for gap in gaps):
            report.fail("abstract", "an obstruction covers a supply strap on %s at %s" % (SUPPLY_LAYER, box))
            break
    for name in ("VDD", "VSS"):
        boxes = [box for net, box in straps if net == name]
        upright = sum(1 for box in boxes if box[3] - box[1] > box[2] - box[0]) > len(boxes) / 2
        axis = 0 if upright else 1
        edges = sorted(box[axis] for box in boxes)
        widths = sorted({round(box[axis + 2] - box[axis], 3) for box in boxes})
        pitches = sorted({round(upper - lower, 3) for lower, upper in zip(edges, edges[1:])})
        print("abstract: %d %s straps on %s running %s, %s um wide, at a pitch of %s um from %s = %.3f um" % (
            len(edges), name, SUPPLY_LAYER, "north-south" if upright else "east-west",
            "/".join("%g" % width for width in widths), "/".join("%g" % pitch for pitch in pitches),
            "x" if upright else "y", edges[0] if edges else float("nan")))

    # every bump feed point of the flow's power table lands on a supply pin of its net
    with open(sources, "rb") as handle:
        points = tomllib.load(handle)["power"]["sources"]
    for net, feeds in points.items():
        missed = [(x, y) for layer, x, y in feeds
                  if layer != SUPPLY_LAYER or not any(name == net and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                                                      for name, box in straps)]
        if missed:
            report.fail("abstract", "%d of %d %s bump feed points miss its pins, such as %s" % (
                len(missed), len(feeds), net, missed[0]))
        print("abstract: %d %s bump feed points checked" % (len(feeds), net))


def check_annotation(report, text, netlist, label):
    """Drivers without parasitics pass only where their net has no load."""
    count = number_after("Found", text)
    loaded = []
    for entry in text.split("|"):
        entry = entry.strip()
        if "/" not in entry or entry.startswith("Found"):
            continue
        instance, pin = entry.rsplit("/", 1)
        cell = netlist.instances.get(instance)
        net = netlist.net(cell, pin) if cell else None
        if cell is None or (net and netlist.loads.get(net)):
            loaded.append(entry)
    if loaded:
        report.fail("spef", "%s: %d drivers without parasitics, such as %s" % (label, len(loaded), loaded[0]))
    elif count:
        print("spef %s: %d drivers without parasitics, each on a net with no load" % (label, count))


def check_gds(report, path, width, height, netlist):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [netlist.module]:
        report.fail("gds", "top cells %s, expected %s" % (tops, netlist.module))
        return
    top = layout.top_cell()
    box = top.dbbox()
    if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
        report.fail("gds", "outline %s against the LEF's %.3f by %.3f um" % (box, width, height))
    masters = {instance.cell for instance in netlist.instances.values()}
    names = {layout.cell(index).name for index in range(layout.cells())}
    missing = sorted(masters - names)
    if missing:
        report.fail("gds", "%d masters of the netlist have no cell, such as %s" % (len(missing), missing[0]))
    empty = sorted(layout.cell(index).name for index in range(layout.cells())
                   if layout.cell(index).bbox().empty() and layout.cell(index).name in masters)
    for name in empty:
        if name != SRAM_MASTER:
            report.fail("gds", "master %s has no layout" % name)
    labels = set()
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each(db.Shapes.STexts):
            labels.add(shape.text.string)
    unlabelled = sorted(set(netlist.ports) - labels)
    if unlabelled:
        report.fail("gds", "%d ports have no label, such as %s" % (len(unlabelled), unlabelled[0]))
    print("gds: top %s, %.3f by %.3f um, %d cells, %d port labels, empty masters: %s" % (
        top.name, box.width(), box.height(), layout.cells(), len(set(netlist.ports) & labels), ", ".join(empty) or "none"))


def compare_model(report, work, corner, ports, periods, port_clocks):
    block = read_ports(os.path.join(work, "compare_func_%s.ports" % corner))
    model = read_ports(os.path.join(work, "model_func_%s.ports" % corner))
    worst = {}
    for key in sorted(set(block) | set(model)):
        port, check = key
        if check == "unconnected":
            continue
        if key not in model:
            report.fail("model", "%s: the block times %s at %s (slack %.2f ps), the model does not" % (
                corner, check, port, block[key]))
            continue
        if key not in block:
            report.fail("model", "%s: the model times %s at %s (slack %.2f ps), the block does not" % (
                corner, check, port, model[key]))
            continue
        difference = model[key] - block[key]
        limit = PESSIMISM_SHARE * periods[port_clocks[port]]
        if difference > OPTIMISM_PS or difference < -limit:
            report.fail("model", "%s: %s at %s, block %.2f ps, model %.2f ps (%+.2f, allowed %+.1f to %+.1f)" % (
                corner, check, port, block[key], model[key], difference, -limit, OPTIMISM_PS))
        kind = (ports[port], check)
        count, low, high = worst.get(kind, (0, None, None))
        if low is None or difference < low[0]:
            low = (difference, port)
        if high is None or difference > high[0]:
            high = (difference, port)
        worst[kind] = (count + 1, low, high)
    rows = []
    for kind in sorted(worst):
        count, low, high = worst[kind]
        rows.append("%s %-6s %-5s %4d ports, model minus block from %+.2f ps (%s) to %+.2f ps (%s)" % (
            corner, kind[0], kind[1], count, low[0], low[1], high[0], high[1]))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="folder of the hand-off views")
    parser.add_argument("work", help="folder for the sessions and their logs")
    parser.add_argument("--sources", required=True, help="the flow's bump feed points")
    parser.add_argument("--viewer", default="openroad")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    arguments = parser.parse_args()

    views = os.path.abspath(arguments.views)
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    for name in os.listdir(work):
        if name.endswith((".ports", ".summary", ".txt")):
            os.remove(os.path.join(work, name))
    report = Report()

    netlist = Netlist(os.path.join(views, "shikra_iq.v"))
    check_netlist(report, netlist)
    write_wrapper(netlist, os.path.join(work, "wrapper.v"))
    periods, port_clocks = write_port_constraints(os.path.join(views, "shikra_iq_func.sdc"), netlist.ports, work)

    corners = arguments.corners
    sessions = [(role, "func", corner) for role in ("model", "compare") for corner in corners]
    sessions += [("block", mode, corner) for mode in arguments.modes for corner in corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        runs = [pool.submit(run_session, arguments.viewer, views, work, *session, arguments.timeout) for session in sessions]
        failed = [future.result() for future in runs]
    for name, error in failed:
        if error:
            report.fail(name.split("_")[0], "session %s: %s (%s.log)" % (name, error, os.path.join(work, name)))
    if any(error for _, error in failed):
        print("views: %d faults" % len(report.faults))
        return 1

    abstract = os.path.join(work, "abstract_%s.txt" % corners[0])
    check_abstract(report, abstract, netlist, arguments.sources)
    with open(abstract) as handle:
        width, height = (float(value) for value in handle.readline().split()[1:3])
    check_gds(report, os.path.join(views, "shikra_iq.gds"), width, height, netlist)

    # the block's own timing with each mode's view constraints
    for mode in arguments.modes:
        for corner in corners:
            summary = read_summary(os.path.join(work, "block_%s_%s.summary" % (mode, corner)))
            check_annotation(report, summary["annotation"][0], netlist, "%s %s" % (mode, corner))
            setup = number_after("worst slack max", summary["setup"][0])
            hold = number_after("worst slack min", summary["hold"][0])
            print("block %s %s: worst setup %.2f ps, worst hold %.2f ps" % (mode, corner, setup, hold))
            for line in summary.get("latency", []):
                clock = line.split()[0]
                rise = line[line.index("rise -> rise"):]
                match = re.search(r"(-?[0-9.]+)\s+(-?[0-9.]+) latency \|\s+(-?[0-9.]+) skew", rise)
                if not match:
                    report.fail("block", "%s %s: unparsed latency of %s" % (mode, corner, clock))
                    continue
                print("block %s %s: %s insertion %s to %s ps, spread %s ps" % ((mode, corner, clock) + match.groups()))

    # the model against the block, port by port
    for corner in corners:
        for row in compare_model(report, work, corner, netlist.ports, periods, port_clocks):
            print("model " + row)
    print("model: at most %.1f ps optimistic, at most %.0f%% of the clock period pessimistic" % (
        OPTIMISM_PS, 100 * PESSIMISM_SHARE))

    if report.faults:
        print("views: %d faults" % len(report.faults))
        return 1
    print("views: every view read back, and the model within its tolerance of the block")
    return 0


if __name__ == "__main__":
    sys.exit(main())
