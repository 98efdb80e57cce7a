set constraints [file dirname [info script]]

# Placement and repair see all three clocks with test_mode and scan_en left free, so that
# both clocks pass the root muxes. Functional paths then get setup repair on core_clk and
# fabric_clk, and the scan paths get hold repair on test_clk.
source $constraints/clocks.sdc
source $constraints/boundary.sdc
source $constraints/functional_ports.sdc
source $constraints/test_ports.sdc

# scan inputs, west edge
set_input_delay {*}$test_outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$test_outside -min 0 [get_ports scan_in*]
set scan_outside [at_mean_arrival core_clk]
set_input_delay {*}$scan_outside -max 470.4 -add_delay [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 -add_delay [get_ports scan_in*]
source $constraints/crossings.sdc
source $constraints/resets.sdc

# test_mode and scan_en change only between modes, and the controllers wait four functional
# cycles after scan_en falls before the capture pulses. Their paths into the functional
# domains are bounded by one test clock period here and have no hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {test_mode scan_en}] -to [get_clocks {core_clk fabric_clk}]
set_false_path -hold -from [get_ports {test_mode scan_en}] -to [get_clocks {core_clk fabric_clk}]

# Scan data moves only in shift mode, where every scan flop is clocked by test_clk. The scan
# inputs' test clock budget is therefore not timed into the functional clocks here (the mode
# SDCs time them against the core clock outside shift), and the scan outputs are gated to zero
# outside shift mode.
set_false_path -from [get_clocks test_clk] -through [get_ports scan_in*] -to [get_clocks {core_clk fabric_clk}]
set_false_path -from [get_clocks {core_clk fabric_clk}] -to [get_ports scan_out*]
