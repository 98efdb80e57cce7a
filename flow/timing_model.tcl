source flow/settings.tcl
source scripts/clock_groups.tcl
source scripts/stage_checks.tcl

# One corner is loaded per session, because with several the fast model takes the slow
# clock-to-output delay.
set corner $::env(VIEW_CORNER)
set tag [dict get {ss SS ff FF} $corner]
set library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt $vt_names {
  foreach group $cell_groups {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_[dict get $library_dates $group].lib*]
  }
}
read_liberty $macro_lib
read_db $::env(LAYOUT).odb
read_spef $::env(LAYOUT).spef

# A copy of the constraints without set_driving_cell is read, because the model would
# otherwise count the clock port's driver into every arc.
set views $::env(VIEWS_DIR)
set copy $views/constraints_$corner
file mkdir $copy
foreach sdc [glob constraints/*.sdc] {
  set in [open $sdc]
  set out [open $copy/[file tail $sdc] w]
  while {[gets $in line] >= 0} {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $out $line
    }
  }
  close $in
  close $out
}
set ::clock_tree_built 1
read_constraints $copy/func.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name shikra_iq_$corner -cell_name shikra_iq $::env(TIMING_MODEL_DIR)/shikra_iq_$corner.lib
