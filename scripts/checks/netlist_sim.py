"""Simulation of a netlist with the check testbench, shared by the scan, capture, BIST and shift-drop checks."""

import glob
import json
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)

import netlist as netlist_reader  # noqa: E402

CHAINS = 16
SRAM_MODEL = os.path.join(ROOT, "sim", "fakeregfile_32x46.v")
TESTBENCH = os.path.join(HERE, "netlist_tb.sv")
VT_SUFFIXES = ("L", "SL")
SRAM_COLLISION = "fakeregfile_32x46: read and write of word"


class CheckError(Exception):
    pass


def core_period(description):
    """Period in ns of the first clock of a design description, and its port."""
    path = description if os.path.isabs(description) else os.path.join(ROOT, description)
    try:
        with open(path) as handle:
            clock = json.load(handle)["clocks"][0]
        period = float(clock["period_ns"])
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        raise CheckError("no clock period in %s: %s" % (path, error))
    if period <= 0:
        raise CheckError("clock period %g ns in %s" % (period, path))
    return period, clock["port"]


def announce(description):
    """Print the core period that a check applies; returns it."""
    period, port = core_period(description)
    print("%s period %g ns, from %s" % (port, period, description))
    return period


def kit_models():
    folder = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell")
    models = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    empty = os.path.join(folder, "empty.v")
    if not models or not os.path.exists(empty):
        raise CheckError("no cell models in %s (FLOW_HOME)" % folder)
    return models + [empty]


def cell_library(models, folder):
    """One file with the kit's primitives once, its RVT cells, and LVT and SLVT copies of them.

    The kit models only RVT cells, and its files repeat the same primitives, which must precede
    their unnamed instances.
    """
    os.makedirs(folder, exist_ok=True)
    primitives = {}
    modules = []
    for model in models:
        with open(model) as handle:
            text = handle.read()
        for match in re.finditer(r"\bprimitive\s+(\w+).*?\bendprimitive\b", text, flags=re.S):
            primitives.setdefault(match.group(1), match.group(0))
        text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
        modules.append(text)
    cells = "\n".join(modules)
    target = os.path.join(folder, "asap7_cells.v")
    with open(target, "w") as handle:
        handle.write("\n".join(primitives.values()) + "\n")
        handle.write(cells)
        for suffix in VT_SUFFIXES:
            handle.write(cells.replace("_ASAP7_75t_R", "_ASAP7_75t_" + suffix))
    return target


def escaped(net):
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", net):
        return net
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*\[\d+\]$", net):
        return net
    return "\\" + net + " "


def root_net(design, suffix):
    found = [i for i in design.instances.values() if i.name.endswith(suffix)]
    if len(found) != 1:
        raise CheckError("expected one instance named *%s, found %d" % (suffix, len(found)))
    net = design.net(found[0], "Y")
    if net is None:
        raise CheckError("%s has no output net" % found[0].name)
    return net


def describe(path, folder):
    """Trace the chains and write the testbench's include with the clock nets of the scan flops."""
    design = netlist_reader.Netlist(path)
    flops = design.scan_flops()
    if not flops:
        raise CheckError("%s has no scan flops" % path)
    chains = netlist_reader.trace_chains(design, CHAINS)
    weights = {}
    for flop in flops:
        net = design.net(flop, "CLK")
        if net is None:
            raise CheckError("scan flop %s has no clock net" % flop.name)
        weights[net] = weights.get(net, 0) + 1
    nets = sorted(weights)
    longest = max(len(c["flops"]) for c in chains)
    lines = [
        "localparam int CLOCK_NETS = %d;" % len(nets),
        "localparam int SCAN_FLOPS = %d;" % len(flops),
        "localparam int MAX_CHAIN = %d;" % max(longest, 1),
        "localparam int CLOCK_WEIGHT [CLOCK_NETS] = '{%s};" % ", ".join(str(weights[n]) for n in nets),
        "logic [CLOCK_NETS-1:0] clock_nets;",
    ]
    for index, net in enumerate(nets):
        lines.append("assign clock_nets[%d] = dut.%s;" % (index, escaped(net)))
    lines.append("wire core_root = dut.%s;" % escaped(root_net(design, "u_core_clock_control.u_clock_or")))
    lines.append("wire fabric_root = dut.%s;" % escaped(root_net(design, "u_fabric_clock_control.u_clock_or")))
    with open(os.path.join(folder, "check_nets.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    summary = {
        "netlist": path,
        "scan_flops": len(flops),
        "spare_flops": len(design.spare_flops()),
        "clock_nets": len(nets),
        "chains": [{"chain": c["chain"], "length": len(c["flops"]), "inversions": c["inversions"],
                    "fault": c["fault"], "first": c["flops"][0].name if c["flops"] else None,
                    "last": c["flops"][-1].name if c["flops"] else None} for c in chains],
    }
    with open(os.path.join(folder, "chains.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    return summary


def prepare(path, folder, sram_model=None):
    """Trace the netlist and write the file list of the check testbench; returns the list and the chains."""
    sram_model = os.path.abspath(sram_model or SRAM_MODEL)
    for required in (path, sram_model):
        if not os.path.exists(required):
            raise CheckError("no file at %s" % required)
    os.makedirs(folder, exist_ok=True)
    summary = describe(path, folder)
    library = cell_library(kit_models(), os.path.join(folder, "cells"))
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as handle:
        handle.write("+incdir+%s\n-v %s\n%s\n%s\n%s\n" % (
            os.path.abspath(folder), os.path.abspath(library), sram_model, os.path.abspath(path), TESTBENCH))
    return file_list, summary


def run(simulate, file_list, arguments, log_path, timeout, period, judge_collisions=False):
    """Run the simulator on the file list at a core period in ns; a crash, a time-out, a missing
    end line or another period in the testbench's log raises.

    With judge_collisions the SRAM model's read and write collisions are left to the caller,
    which counts them with sram_collisions(); otherwise they are noted and not judged.
    """
    start = time.time()
    command = simulate.split() + [file_list] + arguments + ["+period_ns=%g" % period]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=ROOT)
        output = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        with open(log_path, "w") as log:
            log.write(output + "\ntime-out after %d s\n" % timeout)
        raise CheckError("simulation timed out after %d s, see %s" % (timeout, log_path))
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n" + output)
    errors = re.findall(r"^(?:ERROR|FATAL): .*$", output, re.M)
    noted = sram_collisions(output)
    others = [e for e in errors if SRAM_COLLISION not in e]
    if others or (status != 0 and not noted):
        raise CheckError("simulation exited %d with %d errors (%s), see %s" % (
            status, len(others), others[0] if others else "none", log_path))
    if not re.search(r"^CHECK_TB \S+ done, 0 errors$", output, re.M):
        raise CheckError("simulation did not finish cleanly, see %s" % log_path)
    applied = re.search(r"^CHECK_TB period core_clk=(\S+) ns$", output, re.M)
    if not applied or abs(float(applied.group(1)) - period) > 0.0005:
        raise CheckError("the testbench did not apply the core period of %g ns, see %s" % (period, log_path))
    if noted and not judge_collisions:
        print("note: the SRAM model flagged %d read and write collisions in this run, not judged by this check (%s)" % (
            len(noted), noted[0].split(": ", 2)[-1]))
    return output, time.time() - start


def sram_collisions(output):
    return [e for e in re.findall(r"^ERROR: .*$", output, re.M) if SRAM_COLLISION in e]


def bit_rows(output, label):
    rows = {}
    for match in re.finditer(r"^%s (\d+) ([01x]+)$" % label, output, re.M):
        rows[int(match.group(1))] = match.group(2)
    if len(rows) != CHAINS:
        raise CheckError("expected %d %s lines, found %d" % (CHAINS, label, len(rows)))
    return rows


if __name__ == "__main__":
    # cells FOLDER: write the cell library alone, for other simulators
    # period DESIGN: print the core period of a design description
    if len(sys.argv) != 3 or sys.argv[1] not in ("cells", "period"):
        sys.exit("usage: netlist_sim.py cells FOLDER | period DESIGN")
    try:
        if sys.argv[1] == "cells":
            print(cell_library(kit_models(), sys.argv[2]))
        else:
            print("%g" % core_period(sys.argv[2])[0])
    except CheckError as error:
        sys.exit(str(error))
