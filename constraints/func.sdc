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
source $constraints/crossings.sdc
source $constraints/resets.sdc
