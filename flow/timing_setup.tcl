# Sourced once the database is read, after flow/settings.tcl and flow/corners.tcl (scenes ss
# and ff with their libraries), with ::clock_tree_built set to 1 once the tree exists. It reads
# the mode's constraints from TIMING_SDC (the functional ones by default) and each scene's
# parasitics from TIMING_SPEF_SS and TIMING_SPEF_FF, or estimates them without these
# (TIMING_ESTIMATE placement or global_routing). TIMING_OPTIONS names the file of the router's own
# timer options. Derates and uncertainty come from the constraints.
if {[info commands read_constraints] eq ""} {
  source scripts/stage_checks.tcl
}
set timing_sdc constraints/func.sdc
if {[info exists ::env(TIMING_SDC)]} {
  set timing_sdc $::env(TIMING_SDC)
}

# timer options
if {[info exists ::env(TIMING_OPTIONS)] && $::env(TIMING_OPTIONS) ne ""} {
  source $::env(TIMING_OPTIONS)
} else {
  utl::warn FLW 320 "TIMING_OPTIONS is not set, so the timer keeps options that sign-off's timer lacks"
}

# parasitics of each scene
proc read_timing_parasitics {} {
  set scenes [lmap scene [sta::scenes] { $scene name }]
  if {[info exists ::env(TIMING_SPEF_SS)]} {
    foreach scene $scenes {
      read_spef -corner $scene $::env(TIMING_SPEF_[string toupper $scene])
    }
    return
  }
  set estimate placement
  if {[info exists ::env(TIMING_ESTIMATE)]} {
    set estimate $::env(TIMING_ESTIMATE)
  }
  estimate_parasitics -$estimate
}
if {![info exists ::env(TIMING_SPEF_SS)]} {
  source $platform_dir/setRC.tcl
  source flow/layer_rc.tcl
}

# The parasitics are read ahead of the constraints as well, because the port budgets count from
# the register nearest the mean clock arrival, which is chosen while the constraints are read.
# Chosen on wires without parasitics, that register put the port hold paths 7 to 9 ps on the
# optimistic side at FF. With both scenes loaded, one register serves both corners.
read_timing_parasitics
read_constraints $timing_sdc
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
read_timing_parasitics
