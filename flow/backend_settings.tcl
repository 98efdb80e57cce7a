# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 30
set sram_clock_pins {rclk wclk}
set sram_clock_buffer BUFx6f_ASAP7_75t_L
set sram_clock_levels 3

# clock pins moved up past the builder's delay buffers, by a number of buffers or all up to a branch
set early_branches {
  u_clocks.u_aon_gate.* CLK all
  u_fabric_clock_control.u_tck_and A 2
}

# timing repair, in ps
# the kit's delay cells fall under the bar on fractional drives and are freed for hold repair
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set setup_margin 0
set hold_margin 10
set setup_passes 5

# routing
set route_adjustments {M2-M5 0.10 M6-M7 0.0}
set route_iterations 50
set detail_route_iterations 64

# fill
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
