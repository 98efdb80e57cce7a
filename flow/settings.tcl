# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set vt_names {RVT LVT SLVT}
set cell_groups {AO INVBUF OA SIMPLE SEQ}
set macro_master fakeregfile_32x46
set macro_lef $platform_dir/lef/$macro_master.lef
set macro_lib $platform_dir/lib/NLDM/$macro_master.lib
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# design
set top shikra_iq

# floorplan
# core of 497 rows by 2998 sites (161.892 x 134.190 um), frozen at RTL freeze
set core_rows 497
set core_sites 2998
set core_margin 2.16
set row_height 0.27
set site_width 0.054
set macro_halo 1.62
set tap_distance 25
set spare_prefix spare_

# pins
set pin_hor_layer M4
set pin_ver_layer M5
set pin_edge_margin 3.0
set pin_middle_width 10.0
set spine_pin_height 14.0
set pin_map_file flow/pin_map.txt

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set supply_layers {M8 M9}

# power grid
set rail_width 0.018
set m8_strap_width 1.2
set m8_strap_pitch 4.4
set m9_strap_width 1.5
set m9_strap_pitch 5.0
set stack_cut_pitch 0.114
set rail_stack_columns 2
set sram_stack_columns 4
set sram_grid_halo 0.2
set bump_pitch 50.0
set bump_pad 20.0
set bump_feed_step 2.0

# scan
set scan_chains 16
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}
set scan_exclude {u_tap.* u_shift_phase.* u_core_clock_control.* u_fabric_clock_control.* u_core_reset_sync.* u_fabric_reset_sync.*}
set sync_first_stages {*.meta*}
set crossing_first_stages {*.meta* *_sync_meta.g_bit?0?.* u_core_clock_control.u_tck_sync.g_bit?0?.* u_fabric_clock_control.u_tck_sync.g_bit?0?.*}
set scan_en_fanout 32
set scan_out_gate AND2x2_ASAP7_75t_R
set scan_out_enable scan_out_enable

# shift groups in rotation order, each listed by its root clock gate
set shift_groups {
  slice0 {u_clocks.g_slice?0?.u_slice_gate.*}
  slice1 {u_clocks.g_slice?1?.u_slice_gate.*}
  slice2 {u_clocks.g_slice?2?.u_slice_gate.*}
  slice3 {u_clocks.g_slice?3?.u_slice_gate.*}
  shared {u_clocks.u_shared_gate.*}
  always_on {u_clocks.u_aon_gate.* u_clocks.u_fabric_gate.*}
}

# sram copies, matched on the instance name
set sram_copies {
  alu {*.u_sram_alu.*}
  load {*.u_sram_load.*}
}

# placement
set place_density 0.60
set wakeup_loop_registers {u_core.u_issue.*grant_q*}
set route_estimate_fanout 1000
set spare_cells [list ${spare_prefix}*]
