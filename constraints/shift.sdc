set constraints [file dirname [info script]]
source $constraints/period.sdc

# test clock, on every scan flop through the root gates
create_clock -name test_clk -period 5000 [get_ports tck]
set_clock_uncertainty -setup 75 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

set_case_analysis 1 [get_ports test_mode] ;# scan shift pin
set_case_analysis 1 [get_ports scan_en] ;# scan shift pin

# The functional clocks are not timed while the chains shift, because the controllers then
# hold their functional side still with its enable off. The enable flop is held here so
# that the clock gate and the synchronizer that it feeds see that constant.
set_case_analysis 0 [get_ports core_clk]
set_case_analysis 0 [get_ports fabric_clk] ;# functional clock not timed
set_case_analysis 1 [get_pins {u_core_clock_control.u_func_state.g_bit\[3\].g_set.u_flop/QN}] ;# functional enable off
set_case_analysis 1 [get_pins {u_fabric_clock_control.u_func_state.g_bit\[3\].g_set.u_flop/QN}] ;# functional enable off

source $constraints/boundary.sdc
source $constraints/test_ports.sdc

# scan inputs, west edge
set_input_delay {*}$test_outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$test_outside -min 0 [get_ports scan_in*]

# functional ports, timed against the test clock while the chains shift
set test_outside [at_mean_arrival test_clk]
set functional_inputs [get_ports {disp_valid* disp_kind* disp_src_a* disp_src_b* disp_src_c* disp_src_ready* disp_dest* disp_ltag* disp_payload* lret_* ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$test_outside -max 2000 $functional_inputs
set_input_delay {*}$test_outside -min 0 $functional_inputs
set functional_outputs [get_ports {disp_ready disp_fusion_en disp_slice_en* iss_* ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$test_outside -max 2000 $functional_outputs
set_output_delay {*}$test_outside -min 0 $functional_outputs

source $constraints/resets.sdc
