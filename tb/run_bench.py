#!/usr/bin/env python3

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

BENCH_FILES = ["model/iq_model_pkg.sv", "tb/iq_stim_pkg.sv", "tb/shikra_iq_tb.sv"]

RUNS = [
    "+test=workload",
    "+test=idle",
    "+test=random +seed=1",
    "+test=random +seed=2",
    "+test=core_reset +seed=3",
    "+test=registers +seed=4",
    "+test=scan_modes +seed=5",
    "+test=slices +seed=6",
    "+test=age +seed=7",
    "+test=bist +seed=8",
    "+test=replay +seed=9",
    "+test=idle_wake +seed=10",
]

# runs that fail on the current design and are listed as misses in the verification document
KNOWN_MISSES = []

FAILURE = re.compile(r"BENCH FAIL|%Error|Assertion failed|\$error|Segmentation|core dumped")


def design_files(description="design.json"):
    path = os.path.join(ROOT, description)
    if os.path.exists(path):
        with open(path) as handle:
            design = json.load(handle)
        files = list(design["files"])
        for macro in design.get("macros") or []:
            model = os.path.join("sim", macro + ".v")
            if os.path.exists(os.path.join(ROOT, model)):
                files.append(model)
        return files, design.get("inc") or [], design.get("bench", {}).get("plusargs")
    files = sorted(glob.glob(os.path.join(ROOT, "rtl", "*.sv")))
    files = [os.path.relpath(f, ROOT) for f in files]
    files += ["sim/fakeregfile_32x46.v"]
    return files, [], None


def core_period(description="design.json"):
    """Period of the first clock of a design description, which sign-off applies as +period_ns."""
    path = os.path.join(ROOT, description)
    try:
        with open(path) as handle:
            clock = json.load(handle)["clocks"][0]
        return float(clock["period_ns"]), clock["port"]
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        sys.exit("no clock period in %s: %s" % (path, error))


def cell_libraries():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    return sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))


def with_entries(files, entries, build):
    """Copy the top with a changed ENTRIES default, since the bench may not override it."""
    copied = []
    for name in files:
        if os.path.basename(name) == "shikra_iq.sv":
            with open(os.path.join(ROOT, name)) as handle:
                text = handle.read()
            text, count = re.subn(r"(parameter\s+int\s+ENTRIES\s*=\s*)\d+", r"\g<1>%d" % entries, text)
            if count != 1:
                sys.exit("ENTRIES default not found in %s" % name)
            target = os.path.join(build, "shikra_iq.sv")
            with open(target, "w") as handle:
                handle.write(text)
            copied.append(target)
        else:
            copied.append(os.path.join(ROOT, name))
    return copied


def build(files, includes, folder, jobs, optimize="-O1"):
    os.makedirs(folder, exist_ok=True)
    binary = os.path.join(folder, "obj", "bench")
    sources = list(files) + [os.path.join(ROOT, f) for f in BENCH_FILES] + [os.path.abspath(__file__)]
    if os.path.exists(binary) and os.path.getmtime(binary) > max(os.path.getmtime(f) for f in sources):
        return binary

    # -O1, because -Os on the largest generated function, the run's initial block, takes over ten minutes
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "shikra_iq_tb", "-j", str(jobs), "--build-jobs", str(jobs),
               "--output-split-cfuncs", "1000", "-MAKEFLAGS", "OPT_FAST=%s OPT_GLOBAL=%s" % (optimize, optimize),
               "--Mdir", os.path.join(folder, "obj"), "-o", "bench"]
    command += ["-I" + os.path.join(ROOT, d) for d in includes]
    for library in cell_libraries():
        command += ["-v", library]
    command += files + [os.path.join(ROOT, f) for f in BENCH_FILES]
    with open(os.path.join(folder, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit("build failed, see %s" % os.path.join(folder, "build.log"))
    return binary


def run(binary, plusargs, folder, timeout, period):
    name = plusargs.replace("+", "").replace(" ", ",")
    arguments = plusargs.split() + ["+period_ns=%g" % period]
    start = time.time()
    try:
        result = subprocess.run([binary] + arguments, cwd=ROOT, capture_output=True, text=True,
                                timeout=timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + "\ntime-out\n"
        code = -1
    seconds = time.time() - start
    with open(os.path.join(folder, name + ".log"), "w") as log:
        log.write(output)
    lines = [line for line in output.splitlines() if line.strip()]
    bench_lines = [line for line in lines if not line.startswith("- ")]
    passed = (code == 0 and bench_lines and bench_lines[-1].strip() == "BENCH PASS"
              and not FAILURE.search(output))
    figures = [line for line in lines if line.startswith("FIGURE")]
    first_error = next((line for line in lines if line.startswith("ERROR")), "")
    return name, passed, seconds, figures, first_error


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--entries", type=int, help="build with this ENTRIES default")
    parser.add_argument("--only", help="run only plusargs entries that contain this text")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("--build", default="build/bench", help="build folder under the project root")
    parser.add_argument("--design", default="design.json", help="design description of the grade")
    parser.add_argument("--period", type=float, nargs="+",
                        help="core clock periods in ns, in place of the description's, each with every run")
    arguments = parser.parse_args()

    files, includes, listed = design_files(arguments.design)
    period, port = core_period(arguments.design)
    periods, source = [period], arguments.design
    if arguments.period:
        periods, source = arguments.period, "--period"
    runs = (listed or RUNS) + KNOWN_MISSES
    variant = "entries%d" % arguments.entries if arguments.entries else "default"
    folder = os.path.join(ROOT, arguments.build, variant)
    os.makedirs(folder, exist_ok=True)
    if arguments.entries:
        files = with_entries(files, arguments.entries, folder)
        runs = [r + " +entries=%d" % arguments.entries for r in runs]
    else:
        files = [os.path.join(ROOT, f) for f in files]
    binary = build(files, includes, folder, arguments.jobs)

    passed = failed = 0
    total = 0.0
    for period in periods:
        print("%s period %g ns (%s)" % (port, period, source))
        logs = os.path.join(folder, "period_%gns" % period)
        os.makedirs(logs, exist_ok=True)
        for plusargs in runs:
            if arguments.only and arguments.only not in plusargs:
                continue
            name, ok, seconds, figures, first_error = run(binary, plusargs, logs, arguments.timeout, period)
            total += seconds
            verdict = "pass" if ok else ("MISS" if any(plusargs.startswith(m) for m in KNOWN_MISSES) else "FAIL")
            print("%-32s %s %6.1f s %s" % (name, verdict, seconds, " ".join(figures)))
            if not ok and first_error:
                print("    " + first_error)
            passed += ok
            failed += not ok
    print("run time %.1f s" % total)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
