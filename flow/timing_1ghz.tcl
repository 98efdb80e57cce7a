source flow/settings.tcl
source flow/corners.tcl
source scripts/stage_checks.tcl

# a database of the flow, or a DEF of another build
if {[file extension $::env(TIMING_DB)] eq ".def"} {
  read_lef $tech_lef
  foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $macro_lef
  read_def $::env(TIMING_DB)
} else {
  read_db $::env(TIMING_DB)
}
set out $::env(TIMING_OUT)
file mkdir $out

# the flow's timing setup, with the given SPEF or estimates
set propagated [expr {$::env(TIMING_CLOCKS) eq "propagated"}]
if {$propagated} {
  set ::clock_tree_built 1
}
source flow/timing_setup.tcl

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return "-"
  }
  return [get_name $clock]
}

# worst path to each endpoint, setup at SS and hold at FF, and setup from the return registers
set returns [get_cells u_core.u_wakeup.return_*]
foreach {side scene file from} [list max ss endpoint_slack.tsv {} min ff endpoint_hold.tsv {} max ss return_fanout.tsv $returns] {
  set stream [open $out/$file w]
  puts $stream [join {endpoint startpoint capture_clock launch_clock slack_ps} \t]
  set limit [expr {[llength $from] ? [list -from $from] : {}}]
  foreach end [find_timing_paths -path_delay $side -scenes $scene {*}$limit -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    puts $stream [join [list [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
      [clock_name [get_property $end endpoint_clock]] [clock_name [get_property $end startpoint_clock]] \
      [format %.1f [get_property $end slack]]] \t]
  }
  close $stream
}
report_worst_slack -max
report_tns

# worst path of each group, chosen by the grouping script
exec python3 scripts/path_groups.py --trial $out/endpoint_slack.tsv --worst $out/group_worst.tsv
close [open $out/group_paths.rpt w]
set groups [open $out/group_worst.tsv]
while {[gets $groups line] >= 0} {
  lassign [split $line \t] group endpoint
  set stream [open $out/group_paths.rpt a]
  puts $stream "== $group"
  close $stream
  set target [expr {[string first / $endpoint] >= 0 ? [get_pins $endpoint] : [get_ports $endpoint]}]
  report_checks -path_delay max -scenes ss -to $target -format full_clock -fields {fanout cap slew} \
    -digits 1 >> $out/group_paths.rpt
}
close $groups

# load-pipe returns: capture setup at SS, hold at FF, and the miss and refill fan-out
report_checks -path_delay max -scenes ss -from [get_ports lret_*] -format full_clock -fields {fanout cap slew} -digits 1 \
  > $out/return_capture.rpt
report_checks -path_delay min -scenes ff -from [get_ports lret_*] -format full_clock -fields {fanout cap slew} -digits 1 \
  > $out/return_hold.rpt
report_checks -path_delay max -scenes ss -from $returns -group_path_count 5 -endpoint_path_count 1 -format full_clock \
  -fields {fanout cap slew} -digits 1 > $out/return_fanout.rpt
report_checks -path_delay max -scenes ss -from $returns -group_path_count 40 -endpoint_path_count 1 -format end \
  > $out/return_fanout_end.rpt

# Clock arrival of the core clock's port registers against the mean, midway between early and
# late as the port budgets count it, at each corner.
if {$propagated} {
  set port_inputs [get_ports -filter "direction == input" {disp_* lret_*}]
  set port_outputs [get_ports {iss_* disp_ready disp_fusion_en disp_slice_en*}]
  set port_cells [concat [get_fanout -from $port_inputs -endpoints_only -only_cells] \
    [get_fanin -to $port_outputs -startpoints_only -only_cells]]
  set stream [open $out/port_registers.tsv w]
  puts $stream [join {clock_pin scene offset_ps} \t]
  foreach scene {ss ff} {
    set mean [mean_clock_arrival core_clk $scene]
    set farthest 0.0
    set count 0
    foreach cell [lsort -unique $port_cells] {
      if {[get_full_name $cell] eq ""} {
        continue
      }
      foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
        if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
          continue
        }
        set offset [expr {($early + $late) / 2.0 - $mean}]
        puts $stream [join [list [get_full_name $pin] $scene [format %.1f $offset]] \t]
        if {abs($offset) > abs($farthest)} {
          set farthest $offset
          set far_pin [get_full_name $pin]
        }
        incr count
      }
    }
    utl::info FLW 302 [format "port registers of core_clk at %s: %d, mean %.1f ps, farthest %s at %+.1f ps" \
      $scene $count $mean $far_pin $farthest]
  }
  close $stream
}
