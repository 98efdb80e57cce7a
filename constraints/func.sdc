set constraints [file dirname [info script]]

source $constraints/clocks.sdc

set_case_analysis 0 [get_ports test_mode] ;# functional mode pin
set_case_analysis 0 [get_ports scan_en] ;# functional mode pin

# The root muxes select on asynchronously cleared state that case analysis can't pass, so
# the tck side of each mux is held off here to leave only the functional clock on its tree.
set_case_analysis 0 [get_pins u_core_clock_control.u_tck_and/B]
set_case_analysis 0 [get_pins u_fabric_clock_control.u_tck_and/B] ;# tck side of the fabric mux

source $constraints/boundary.sdc
source $constraints/functional_ports.sdc
source $constraints/test_ports.sdc

# scan inputs, west edge
# Outside shift the scan inputs reach only the SI pins of flops on the functional clocks, so
# they are timed against the core clock here, with the share of its period that other ports get.
set scan_outside [at_mean_arrival core_clk]
set_input_delay {*}$scan_outside -max 470.4 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
source $constraints/crossings.sdc
source $constraints/resets.sdc
