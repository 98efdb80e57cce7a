source flow/settings.tcl
source flow/corners.tcl
source scripts/stage_checks.tcl

read_db $::env(MODE_DB)
set ::clock_tree_built 1

# parasitics ahead of the constraints, which choose their reference registers on them
if {$::env(MODE_SPEF) ne ""} {
  foreach scene {ss ff} {
    read_spef -corner $scene $::env(MODE_SPEF)
  }
} else {
  source $platform_dir/setRC.tcl
  source flow/layer_rc.tcl
  estimate_parasitics -placement
}
read_constraints constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]
write_sdc $::env(MODE_SDC)
