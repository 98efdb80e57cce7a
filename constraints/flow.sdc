set constraints [file dirname [info script]]

# Placement and repair see all three clocks with test_mode and scan_en left free, so that
# both clocks pass the root muxes. Functional paths then get setup repair on core_clk and
# fabric_clk, and the scan paths get hold repair on test_clk.
source $constraints/clocks.sdc
source $constraints/boundary.sdc
source $constraints/functional_ports.sdc
source $constraints/test_ports.sdc
source $constraints/crossings.sdc
source $constraints/resets.sdc

# test_mode and scan_en change only between modes, and the controllers wait four functional
# cycles after scan_en falls before the capture pulses. Their paths into the functional
# domains are bounded by one test clock period here and have no hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {test_mode scan_en}] -to [get_clocks {core_clk fabric_clk}]
set_false_path -hold -from [get_ports {test_mode scan_en}] -to [get_clocks {core_clk fabric_clk}]

# Scan data moves only in shift mode, where every scan flop is clocked by test_clk. The chain
# ends are therefore not timed against the functional clocks here, and the scan outputs are
# gated to zero outside shift mode.
set_false_path -from [get_ports scan_in*] -to [get_clocks {core_clk fabric_clk}]
set_false_path -from [get_clocks {core_clk fabric_clk}] -to [get_ports scan_out*]
