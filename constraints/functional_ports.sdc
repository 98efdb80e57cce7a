set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# dispatch, north edge
set dispatch_inputs [get_ports {disp_valid* disp_kind* disp_src_a* disp_src_b* disp_src_c* disp_src_ready* disp_dest* disp_ltag* disp_payload*}]
set_input_delay {*}$core_outside -max 530 $dispatch_inputs
set_input_delay {*}$core_outside -min 0 $dispatch_inputs

set rename_outputs [get_ports {disp_ready disp_fusion_en disp_slice_en*}]
set_output_delay {*}$core_outside -max 470.4 $rename_outputs
set_output_delay {*}$core_outside -min 0 $rename_outputs

# load-pipe returns, east edge
set_input_delay {*}$core_outside -max 650 [get_ports lret_*]
set_input_delay {*}$core_outside -min 0 [get_ports lret_*]

# issue ports, south edge
set_output_delay {*}$core_outside -max 470 [get_ports iss_*]
set_output_delay {*}$core_outside -min 0 [get_ports iss_*]

# AHB-Lite slave, west edge
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -max 1000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs
