# Stages that time each mode as sign-off does set FLOW_MODES (the first mode keeps the scenes ss
# and ff, the others get MODE_ss and MODE_ff). Without it a stage reads SDC_FILE alone.
proc flow_modes {} {
  if {[info exists ::env(FLOW_MODES)]} {
    return $::env(FLOW_MODES)
  }
  return {}
}

# the libraries of a corner, as flow/corners.tcl reads them, or as flow/read_kit.tcl does
proc corner_libraries {tag} {
  global vt_names cell_groups platform_dir macro_lib
  set files {}
  foreach vt $vt_names {
    foreach group $cell_groups {
      set date *
      if {[info exists ::library_dates]} {
        set date [dict get $::library_dates $group]
      }
      lappend files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
    }
  }
  lappend files $macro_lib
  return $files
}

# The port budgets count from the register nearest the mean clock arrival, and the constraints
# measure that arrival over every scene loaded. With other modes' scenes in the session they
# chose a register that the mode does not clock (TAP hold at -285 ps in capture), so behind a
# clock tree each mode is read in a session of its own and written out with its registers.
proc write_mode_constraints {stage {spef ""}} {
  set results $::env(RESULTS_DIR)
  set database $results/${stage}_modes.odb
  write_db $database
  foreach mode [flow_modes] {
    set ::env(MODE) $mode
    set ::env(MODE_DB) $database
    set ::env(MODE_SDC) $results/${stage}_$mode.sdc
    set ::env(MODE_SPEF) $spef
    set log $::env(REPORTS_DIR)/${stage}_mode_$mode.log
    if {[catch {exec [info nameofexecutable] -exit -no_splash -threads [ord::thread_count] -log $log \
          flow/mode_constraints.tcl > /dev/null 2>@1}]} {
      utl::error FLW 330 "the $mode constraints of $stage could not be written, see $log"
    }
    if {![file exists $::env(MODE_SDC)]} {
      utl::error FLW 331 "no $mode constraints were written for $stage"
    }
  }
  file delete $database
}

# each mode's constraints in a mode of its own; $files maps a mode to its file
proc read_mode_constraints {files} {
  set modes [flow_modes]
  set corners [lmap scene [sta::scenes] {$scene name}]
  foreach mode $modes {
    set_mode $mode
    if {$corners ne {ss ff}} {
      # ahead of the tree only the slow corner is read, and the first mode takes over its scene
      define_scene [expr {$mode eq [lindex $modes 0] ? "ss" : "${mode}_ss"}] -mode $mode -liberty [corner_libraries SS]
    } elseif {$mode ne [lindex $modes 0]} {
      define_scene ${mode}_ss -mode $mode -liberty [corner_libraries SS]
      define_scene ${mode}_ff -mode $mode -liberty [corner_libraries FF]
    }
    read_constraints [dict get $files $mode]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $modes 0]
  utl::info FLW 332 "timed modes: [join $modes {, }]; scenes: [join [lmap scene [sta::scenes] {$scene name}] {, }]"
}

# The stage's constraints: SDC_FILE, or each mode's. Ahead of a clock tree the modes' own files
# serve, behind it the files written for the stage.
proc read_stage_constraints {stage {spef ""}} {
  if {[llength [flow_modes]] == 0} {
    read_constraints $::env(SDC_FILE)
    return
  }
  if {[info exists ::env(TIMING_OPTIONS)] && $::env(TIMING_OPTIONS) ne ""} {
    source $::env(TIMING_OPTIONS)
  }
  set files {}
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    write_mode_constraints $stage $spef
    foreach mode [flow_modes] {
      dict set files $mode $::env(RESULTS_DIR)/${stage}_$mode.sdc
    }
  } else {
    foreach mode [flow_modes] {
      dict set files $mode constraints/$mode.sdc
    }
  }
  read_mode_constraints $files
}

# each scene's parasitics from one SPEF, which sign-off reads at every corner
proc read_scene_parasitics {spef} {
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
}

# Stages with HOLD_CELLS_FOR_HOLD=1 keep the delay cells barred from electrical and setup repair,
# which otherwise sized broadcast buffers into them (89 ps at a fanout of 9 in the trial).
proc hold_cells_for_hold_only {} {
  return [expr {[info exists ::env(HOLD_CELLS_FOR_HOLD)] && $::env(HOLD_CELLS_FOR_HOLD) eq "1"}]
}

proc free_hold_cells {} {
  if {![hold_cells_for_hold_only]} {
    unset_dont_use $::hold_cells
  }
}

proc repair_hold {margin} {
  if {[hold_cells_for_hold_only]} {
    unset_dont_use $::hold_cells
  }
  repair_timing -hold -hold_margin $margin
  if {[hold_cells_for_hold_only]} {
    set_dont_use $::hold_cells
  }
}

proc open_extraction {} {
  return [expr {[info exists ::env(FLOW_EXTRACTION)] && $::env(FLOW_EXTRACTION) eq "open"}]
}
