kind = "block"
kit = "asap7"
cells = 100000

# 3% at 1.25 times the workload's power; static drop scales with current
[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_32x46 = 1.2

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "fabric_clk"
modes = ["func", "capture"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "test_clk"
modes = ["func", "shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "*"
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "disp_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = "iss_*"
modes = ["func", "capture"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "lret_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.650]

[[timing.port]]
name = "ahb_*"
modes = ["func", "capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# every other port, in every mode, as a share of its clock's period
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_dispatch_per_cycle"
min = 3.9

[[goal]]
figure = "bench_issue_per_cycle"
min = 5.8

# outline fixed at RTL freeze: 48% utilization, aspect 1.2, die 166.212 x 138.510 um
[[goal]]
figure = "die_area_um2"
min = 23021.0
max = 23023.0
