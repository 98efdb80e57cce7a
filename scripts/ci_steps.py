#!/usr/bin/env python3
import argparse
import json
import os
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

CONFIG = "signoff/shikra_iq.toml"
GRADE_CONFIG = "signoff/shikra_iq_1ghz.toml"
PLACED_DEF = "build/flow/results/place.def"

# three lanes sharing 15 cores: the benches of both grades with mutants and the load select and register unit tests, the flow with its checks and proof, and the early run
# every make call stays in the flow lane, because two makes at once race on the same input stamps
# The layout repeats release 1.1's exactly only at the thread count that built it, 8.
FLOW_THREADS = 8
BENCH_THREADS = 4
EARLY_THREADS = 3

# name, lane, steps it needs, command, time-out in seconds
STEPS = [
    ("bench", "bench", [],
     ["signoff", "run", CONFIG, "--only", "lock,design,bench,mutants,coverage", "-j", str(BENCH_THREADS),
      "--out", "build/ci/bench"], 3600),
    ("bench-1ghz", "bench", [],
     ["signoff", "run", GRADE_CONFIG, "--only", "lock,design,bench", "-j", str(BENCH_THREADS),
      "--out", "build/ci/bench_1ghz"], 1800),
    ("load-select", "bench", [],
     ["env", "DESIGN=design.json", f"THREADS={BENCH_THREADS}", "BUILD_DIR=build/ci/load_select",
      "tests/periphery/run", "load_select"], 300),
    ("load-select-1ghz", "bench", [],
     ["env", "DESIGN=design_1ghz.json", f"THREADS={BENCH_THREADS}", "BUILD_DIR=build/ci/load_select_1ghz",
      "tests/periphery/run", "load_select"], 300),
    ("registers", "bench", [],
     ["env", "DESIGN=design.json", f"THREADS={BENCH_THREADS}", "BUILD_DIR=build/ci/registers",
      "tests/periphery/run", "registers"], 300),
    ("registers-1ghz", "bench", [],
     ["env", "DESIGN=design_1ghz.json", f"THREADS={BENCH_THREADS}", "BUILD_DIR=build/ci/registers_1ghz",
      "tests/periphery/run", "registers"], 300),
    ("synth", "flow", [], ["make", "synth", f"TOOL_THREADS={FLOW_THREADS}"], 1200),
    ("floorplan", "flow", [], ["make", "floorplan", f"TOOL_THREADS={FLOW_THREADS}"], 1200),
    ("place", "flow", ["floorplan"], ["make", "place", f"TOOL_THREADS={FLOW_THREADS}"], 1800),
    ("check-floorplan", "flow", ["place"], ["make", "check-floorplan", f"TOOL_THREADS={FLOW_THREADS}"], 900),
    ("check-floorplan-fail", "flow", ["place"], ["make", "check-floorplan-fail"], 900),
    ("ci-fail", "flow", [], ["make", "ci-fail"], 120),
    ("base-digest", "flow", ["place"], ["make", "base-digest", f"TOOL_THREADS={FLOW_THREADS}"], 3600),
    ("metal-eco", "flow", ["base-digest"], ["make", "eco-patch", "metal-eco", f"TOOL_THREADS={FLOW_THREADS}"], 1800),
    ("check-spares", "flow", ["metal-eco"], ["make", "check-spares"], 900),
    ("check-spares-fail", "flow", ["metal-eco"], ["make", "check-spares-fail"], 900),
    ("equiv-eco", "flow", ["synth", "metal-eco"], ["make", "equiv-eco", f"TOOL_THREADS={FLOW_THREADS}"], 3600),
    ("early", "early", ["place"],
     ["signoff", "run", CONFIG, "--early", PLACED_DEF, "-j", str(EARLY_THREADS), "--out", "build/ci/early"], 3600),
]


def read_pending(path):
    rows = {}
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        rows[key] = reason.strip()
    return rows


def last_line(text, prefix=None):
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    if prefix:
        lines = [line for line in lines if line.startswith(prefix)]
    return lines[-1] if lines else ""


def judge(command, status, output):
    # the sign-off command gives its own verdict
    if command[0] == "signoff":
        verdict = last_line(output, "SIGNOFF ")
        if not verdict:
            return False, f"no verdict line, exit {status}"
        passed = status == 0 and verdict.split()[1] in ("PASS", "OPEN", "PARTIAL")
        return passed, verdict
    # make's own closing line names only the target
    figure = last_line("\n".join(line for line in output.splitlines() if not line.startswith("make")))
    if status != 0:
        return False, f"exit {status}: {figure}"
    return True, figure


class Runner:
    def __init__(self, steps, pending, log_dir, environment):
        self.steps = steps
        self.pending = pending
        self.log_dir = log_dir
        self.environment = environment
        self.results = {}
        self.done = threading.Condition()

    def report(self, name, passed, seconds, figure):
        listed = name in self.pending
        # a row under which nothing fails must go, as for the sign-off command's own rows
        if passed and listed:
            state = "FAIL"
            figure = f"{figure} (passes, so its row in the pending list must go)"
        elif passed:
            state = "PASS"
        elif listed:
            state = "LISTED MISS"
            figure = f"{figure} (pending: {self.pending[name]})"
        else:
            state = "FAIL"
        with self.done:
            self.results[name] = (state == "PASS", state)
            print(f"{state:<11} {name:<22} {seconds:6.0f} s  {figure}", flush=True)
            self.done.notify_all()

    def run_step(self, step):
        name, _, needs, command, limit = step
        with self.done:
            self.done.wait_for(lambda: all(need in self.results for need in needs))
        missing = [need for need in needs if not self.results[need][0]]
        if missing:
            self.report(name, False, 0, f"not run: {', '.join(missing)} did not pass")
            return
        log = self.log_dir / f"{name}.log"
        start = time.monotonic()
        with open(log, "w") as handle:
            try:
                process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT,
                                           env=self.environment, start_new_session=True)
            except OSError as error:
                handle.write(f"{error}\n")
                process = None
            status = 127
            if process:
                # a time-out stops the whole group, so that no tool goes on after its make
                try:
                    status = process.wait(timeout=limit)
                except subprocess.TimeoutExpired:
                    os.killpg(process.pid, signal.SIGKILL)
                    process.wait()
                    status = None
        seconds = time.monotonic() - start
        output = log.read_text(errors="replace")
        if status is None:
            passed, figure = False, f"timed out after {limit} s"
        else:
            passed, figure = judge(command, status, output)
        self.report(name, passed, seconds, figure)

    def run_lane(self, lane):
        for step in self.steps:
            if step[1] == lane:
                self.run_step(step)

    def run(self):
        lanes = []
        for step in self.steps:
            if step[1] not in lanes:
                lanes.append(step[1])
        threads = [threading.Thread(target=self.run_lane, args=(lane,)) for lane in lanes]
        for thread in threads:
            thread.start()
        for thread in threads:
            thread.join()
        states = [state for _, state in self.results.values()]
        failed = states.count("FAIL")
        passed = states.count("PASS")
        listed = states.count("LISTED MISS")
        print(f"logs in {self.log_dir}")
        print(f"{passed} passed, {failed} failed" + (f" ({listed} listed misses)" if listed else ""))
        return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--steps", type=Path, help="a JSON list of steps in place of the CI's own")
    parser.add_argument("--pending", type=Path, default=Path("tb/pending"))
    parser.add_argument("--log-dir", type=Path, default=Path("build/ci"))
    args = parser.parse_args()

    steps = STEPS
    if args.steps:
        steps = [tuple(step) for step in json.loads(args.steps.read_text())]

    # each make below is a fresh call, so the jobserver of a make that started this script is not passed on
    environment = dict(os.environ)
    for variable in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL"):
        environment.pop(variable, None)

    names = [step[0] for step in steps]
    unknown = [need for step in steps for need in step[2] if need not in names]
    if unknown:
        sys.exit(f"steps need unknown steps: {', '.join(unknown)}")

    args.log_dir.mkdir(parents=True, exist_ok=True)
    runner = Runner(steps, read_pending(args.pending), args.log_dir, environment)
    sys.exit(runner.run())


if __name__ == "__main__":
    main()
