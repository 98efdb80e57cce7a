source flow/settings.tcl

set views $::env(VIEWS_DIR)
set work $::env(COMPARE_DIR)
set role $::env(COMPARE_ROLE)
set corner $::env(COMPARE_CORNER)
set mode $::env(COMPARE_MODE)
set tag [dict get {ss SS ff FF} $corner]
set name ${role}_${mode}_$corner

# kit libraries of the corner: the block's cells, and the driving cell of the model's inputs
set library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt $vt_names {
  foreach group $cell_groups {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_[dict get $library_dates $group].lib*]
  }
}
read_lef $tech_lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

proc write_lines {path lines} {
  set out [open $path w]
  foreach line $lines {
    puts $out $line
  }
  close $out
}

proc report_line {label command} {
  utl::teeStringBegin
  uplevel 1 $command
  return "$label [join [split [string trim [utl::teeStringEnd]] \n] { | }]"
}

if {$role eq "model"} {
  read_lef $views/shikra_iq.lef
  read_liberty $views/shikra_iq_$corner.lib
  read_verilog $work/wrapper.v
  link_design shikra_iq_wrapper

  # the block in a small floorplan of its own
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster shikra_iq]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  initialize_floorplan -die_area [list 0 0 [expr {$width + 20.0}] [expr {$height + 20.0}]] \
    -core_area [list 2.16 2.16 [expr {$width + 17.84}] [expr {$height + 17.84}]] -site $site
  set instance [$block findInst u_block]
  $instance setLocation [expr {10 * $dbu}] [expr {10 * $dbu}]
  $instance setPlacementStatus FIRM

  # the abstract and the model's pins as the readers took them
  set lines [list "size $width $height" "placed [join [$instance getBBox] { }]"]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend lines [format "pin %s %s %s %s %.3f %.3f %.3f %.3f" [$mterm getName] [$mterm getIoType] [$mterm getSigType] \
          [[$box getTechLayer] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend lines [format "obstruction %s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  foreach port [get_lib_pins */shikra_iq/*] {
    lappend lines "liberty [get_name $port] [get_property $port direction]"
  }
  write_lines $work/abstract_$corner.txt $lines

  read_sdc $work/ports_model.sdc
} else {
  read_liberty $macro_lib
  read_lef $macro_lef
  read_verilog $views/shikra_iq.v
  link_design shikra_iq
  read_spef $views/shikra_iq.spef

  # Three faults of this timer, met on the routed netlist, are worked around once the
  # constraints are read. The case analysis that holds the tck side of each root mux off in func
  # and capture reaches the mux's AND gate but does not stop test_clk there, so the gate's clock
  # arc is disabled instead. A clock gate whose enable or test enable the mode holds at 1 passes no
  # clock edge, which leaves the always-on and fabric registers untimed, so such pins are cut from
  # their nets. The constants then stay stale until the ports' case values are set again.
  proc settle_constraints {mode sdc} {
    if {$mode ne "shift"} {
      set_disable_timing -from A -to Y [get_cells {u_core_clock_control.u_tck_and u_fabric_clock_control.u_tck_and}]
    }
    set held {}
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *]] {
      if {[get_name $pin] in {ENA SE} && [sta::pin_sim_logic_value $pin] eq "1"} {
        lappend held [sta::sta_to_db_pin $pin]
      }
    }
    foreach iterm $held {
      $iterm disconnect
    }
    set file [open $sdc]
    set text [read $file]
    close $file
    foreach {line value port} [regexp -all -inline {set_case_analysis (\S+) \[get_ports \{([^\}]+)\}\]} $text] {
      unset_case_analysis [get_ports $port]
      set_case_analysis $value [get_ports $port]
    }
    return [llength $held]
  }

  # the view's own timing, with its insertion delay and spread over every sink of each clock
  if {$role eq "block"} {
    read_sdc $views/shikra_iq_$mode.sdc
    set summary [list "held_gates [settle_constraints $mode $views/shikra_iq_$mode.sdc]"]
    lappend summary [report_line annotation {report_parasitic_annotation -report_unannotated}]
    lappend summary [report_line setup {report_worst_slack -max ; report_tns -max}]
    lappend summary [report_line hold {report_worst_slack -min ; report_tns -min}]
    foreach clock [all_clocks] {
      lappend summary [report_line "latency [get_name $clock]" "report_clock_latency -clock [get_name $clock]"]
    }
    write_lines $work/$name.summary $summary
    exit
  }

  # The view's budgets carry reference pins, which unset_input_delay leaves behind as stale
  # pointers (a crash in the arrival search), so the comparison reads a copy without them.
  read_sdc $work/ports_block.sdc
  settle_constraints $mode $work/ports_block.sdc
}

# Every input is timed from the clock edge at its clock pin, with no delay outside, and every
# output to that edge, so that both sides give the figures that the model's arcs stand for.
source $work/ports_zero.tcl

set lines {}
set block [ord::get_db_block]
foreach object [concat [all_inputs -no_clocks] [all_outputs]] {
  set port [get_name $object]
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend lines "$port unconnected"
    continue
  }
  foreach {check delay} {setup max hold min} {
    set slack [get_property $object slack_$delay]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      lappend lines [format "%s %s %.2f" $port $check $slack]
    }
  }
}
write_lines $work/$name.ports $lines
