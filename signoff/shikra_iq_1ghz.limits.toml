kind = "block"
kit = "asap7"
cells = 100000

# the 1 GHz speed grade of Shikra-IQ: the core clock at 1,000 ps, every other clock, budget,
# uncertainty and target as at 850 MHz; port budgets stay absolute, since the neighbours'
# delays do not shrink with this block's clock

# 3% at 1.25 times the workload's power; static drop scales with current
[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 1.2 mW for each SRAM at 850 MHz, scaled with the clock to 1 GHz (1.2 x 1.176)
[power]
macro_mw.fakeregfile_32x46 = 1.412

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture"]
period_ns = 1.0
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
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

# rename's outputs keep the 470.4 ps that they have at 850 MHz (40% of 1,176 ps)
[[timing.port]]
name = "disp_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.4704]

# scan inputs in func and capture, timed against the core clock as at 850 MHz
[[timing.port]]
name = "scan_in*"
modes = ["func", "capture"]
input_ns = [0.0, 0.4704]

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

# the same outline as the 850 MHz grade, so that either grade fits the same place in the chip
[[goal]]
figure = "die_area_um2"
min = 23021.0
max = 23023.0
