#!/usr/bin/env python3

import argparse
import os
import shutil
import subprocess
import sys

import run_bench

ROOT = run_bench.ROOT

# name, file, text, replacement, run
FAULTS = [
    ("payload", "model/iq_model_pkg.sv",
     "if (payload !== op.payload || src_a != op.tag[0] || src_b != op.tag[1] ||",
     "if (payload !== (op.payload ^ 46'(op.id % 7 == 3)) || src_a != op.tag[0] || src_b != op.tag[1] ||",
     "+test=random +seed=1"),
    ("alu_wakeup_one_cycle_later", "model/iq_model_pkg.sv",
     "record.cycle = select + 1;", "record.cycle = select + 2;", "+test=workload"),
    ("alu_wakeup_one_cycle_later_random", "model/iq_model_pkg.sv",
     "record.cycle = select + 1;", "record.cycle = select + 2;", "+test=random +seed=1"),
    ("load_wakeup_one_cycle_later", "model/iq_model_pkg.sv",
     "record.cycle = select + 4;", "record.cycle = select + 5;", "+test=workload"),
    ("refill_wakeup_one_cycle_later", "model/iq_model_pkg.sv",
     "record.cycle = cycle + 1;\n      if (op.kind", "record.cycle = cycle + 2;\n      if (op.kind",
     "+test=idle_wake +seed=10"),
    ("no_discard", "tb/iq_stim_pkg.sv",
     "        if (vec[2*j] && kind_now[j] == RETURN_MISS && applied < now + 1) applied = now + 1;\n",
     "", "+test=replay +seed=9"),
    ("miss_not_cancelling", "model/iq_model_pkg.sv",
     "if (load.result == RETURN_MISS && applied <= select) valid = 0;",
     "if (load.result == RETURN_MISS && applied <= select - 1) valid = 0;", "+test=replay +seed=9"),
    ("vec_channel_swapped", "model/iq_model_pkg.sv",
     "if (message == cycle) expected |= 1 << (2 * load.channel);",
     "if (message == cycle) expected |= 1 << (2 * (1 - load.channel));", "+test=random +seed=1"),
    ("select_order_reversed", "model/iq_model_pkg.sv",
     "if (granted >= 0 && oldest[p] >= 0 && oldest[p] < granted)",
     "if (granted >= 0 && oldest[p] >= 0 && oldest[p] > granted)", "+test=random +seed=1"),
    ("latency_bound_four", "model/iq_model_pkg.sv",
     "if (op.first_select[0] < 0 || op.first_select[0] > op.cycle + 3)",
     "if (op.first_select[0] < 0 || op.first_select[0] > op.cycle + 1)", "+test=workload"),
    ("lost_observation", "tb/shikra_iq_tb.sv",
     "      if (iss_alu_valid[k] !== 1'b1) continue;",
     "      if (iss_alu_valid[k] !== 1'b1 || cycle == 700) continue;", "+test=random +seed=1"),
    ("ready_rule_too_strict", "model/iq_model_pkg.sv",
     "if (live_entries(s, now - 1, now - 3) > entries - 3) room = 0;",
     "if (live_entries(s, now - 1, now - 3) > entries + 1) room = 0;", "+test=random +seed=1"),
    ("slice_smaller", "tb/shikra_iq_tb.sv",
     "void'($value$plusargs(\"entries=%d\", model.entries));",
     "model.entries = 20;", "+test=random +seed=1"),
    ("counter_miscount", "tb/shikra_iq_tb.sv",
     "for (int j = 0; j < 2; j++) if (pipe.kind_now[j] == RETURN_MISS) miss_count++;",
     "for (int j = 0; j < 2; j++) if (pipe.kind_now[j] != RETURN_NONE) miss_count++;", "+test=registers +seed=4"),
    ("bist_expects_fail", "tb/shikra_iq_tb.sv",
     "if (status[8:1] !== 8'hFF || status[16:9] !== 8'h00)",
     "if (status[8:1] !== 8'hFE || status[16:9] !== 8'h00)", "+test=bist +seed=8"),
    ("bist_ownership_longer", "tb/shikra_iq_tb.sv",
     "localparam int BIST_OWNERSHIP = 321;",
     "localparam int BIST_OWNERSHIP = 327;", "+test=bist +seed=8"),
    ("lone_loads_too_late", "tb/shikra_iq_tb.sv",
     "for (int offset = -6; offset <= 5; offset++) begin",
     "for (int offset = 1; offset <= 5; offset++) begin", "+test=bist +seed=8"),
    ("fabric_shift_one_edge_early", "tb/shikra_iq_tb.sv",
     "if (edges < 12 || edges % 6 != 0) early++;",
     "if (edges < 11 || edges % 6 != 5) early++;", "+test=scan_modes +seed=5"),
    ("idcode_of_release_1_1", "model/iq_model_pkg.sv",
     "localparam bit [31:0] IDCODE_VALUE = 32'h20A5_1001;",
     "localparam bit [31:0] IDCODE_VALUE = 32'h10A5_1001;", "+test=bist +seed=8"),
    ("unlisted_okay", "model/iq_model_pkg.sv",
     "    if (!register_listed(word)) return RESPONSE_ERROR;\n", "", "+test=registers +seed=4"),
    ("unlisted_okay_in_core_reset", "model/iq_model_pkg.sv",
     "    if (!register_listed(word)) return RESPONSE_ERROR;\n", "", "+test=core_reset +seed=3"),
    ("age_order_reversed", "model/iq_model_pkg.sv",
     "        macro_op op = ops[ids[i]];\n        int select = op.select_cycle[micro];",
     "        macro_op op = ops[ids[ids.size() - 1 - i]];\n        int select = op.select_cycle[micro];",
     "+test=age +seed=7"),
    ("slice_enable_bits_rotated", "tb/shikra_iq_tb.sv",
     "if (disp_slice_en[k] !== value[4 + k])",
     "if (disp_slice_en[k] !== value[4 + (k + 1) % 4])", "+test=registers +seed=4"),
    ("capture_expects_ready", "tb/shikra_iq_tb.sv",
     "if (pass == 0 && n >= 20 && disp_ready !== 1'b0) begin",
     "if (pass == 0 && n >= 20 && disp_ready !== 1'b1) begin", "+test=scan_modes +seed=5"),
    ("load_tag_reader_one_cycle_later", "tb/shikra_iq_tb.sv",
     "y.select_cycle[0] != start + 7)",
     "y.select_cycle[0] != start + 8)", "+test=replay +seed=9"),
    ("shift_lead_in_three_edges", "tb/shikra_iq_tb.sv",
     "      while (edges < 6 + 6 * rotations) begin",
     "      while (edges < 3 + 6 * rotations) begin", "+test=scan_modes +seed=5"),
    ("capture_expects_three_pulses", "tb/shikra_iq_tb.sv",
     "else if (pulses != 2 ||",
     "else if (pulses != 3 ||", "+test=scan_modes +seed=5"),
    ("bist_done_within_one_period", "tb/shikra_iq_tb.sv",
     "localparam int BIST_DONE_PERIODS = 2;",
     "localparam int BIST_DONE_PERIODS = 1;", "+test=bist +seed=8"),
    ("bist_done_after_three_periods", "tb/shikra_iq_tb.sv",
     "localparam int BIST_DONE_PERIODS = 2;",
     "localparam int BIST_DONE_PERIODS = 3;", "+test=bist +seed=8"),
    ("bist_start_one_edge_early", "tb/shikra_iq_tb.sv",
     "localparam int BIST_START_EDGES = 4;",
     "localparam int BIST_START_EDGES = 3;", "+test=bist +seed=8"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("only", nargs="?", help="run only the fault of this name")
    parser.add_argument("--build", default="build/bench", help="build folder under the project root")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--design", default="design.json", help="design description of the grade")
    parser.add_argument("--period", type=float, nargs="+",
                        help="core clock periods in ns, in place of the description's, each with every fault")
    arguments = parser.parse_args()
    only = arguments.only
    files, includes, _ = run_bench.design_files(arguments.design)
    period, port = run_bench.core_period(arguments.design)
    periods, source = [period], arguments.design
    if arguments.period:
        periods, source = arguments.period, "--period"
    print("%s period %s ns (%s)" % (port, ", ".join("%g" % p for p in periods), source))
    files = [os.path.join(ROOT, f) for f in files]
    reference = os.path.join(ROOT, arguments.build, "default", "obj")
    caught = {p: 0 for p in periods}
    missed = {p: 0 for p in periods}
    for name, path, text, replacement, plusargs in FAULTS:
        if only and only != name:
            continue
        folder = os.path.join(ROOT, arguments.build, "faults", name)
        source = os.path.join(folder, "source")
        os.makedirs(source, exist_ok=True)
        copies = []
        for bench_file in run_bench.BENCH_FILES:
            with open(os.path.join(ROOT, bench_file)) as handle:
                content = handle.read()
            if bench_file == path:
                if content.count(text) != 1:
                    sys.exit("%s: text to edit found %d times" % (name, content.count(text)))
                content = content.replace(text, replacement)
            target = os.path.join(source, os.path.basename(bench_file))
            with open(target, "w") as handle:
                handle.write(content)
            copies.append(target)
        if os.path.isdir(reference) and not os.path.isdir(os.path.join(folder, "obj")):
            shutil.copytree(reference, os.path.join(folder, "obj"))
        saved = run_bench.BENCH_FILES
        run_bench.BENCH_FILES = copies
        # every fault is a full build, which takes about a quarter of the time at -O0
        binary = run_bench.build(files, includes, folder, arguments.jobs, "-O0")
        run_bench.BENCH_FILES = saved
        for period in periods:
            logs = os.path.join(folder, "period_%gns" % period)
            os.makedirs(logs, exist_ok=True)
            _, passed, _, _, first_error = run_bench.run(binary, plusargs, logs, 120, period)
            print("%-36s %5g ns %s  %s" % (name, period, "missed" if passed else "caught", first_error), flush=True)
            caught[period] += not passed
            missed[period] += passed
    for period in periods:
        print("%g ns: %d caught, %d missed" % (period, caught[period], missed[period]))
    return 1 if any(missed.values()) else 0


if __name__ == "__main__":
    sys.exit(main())
