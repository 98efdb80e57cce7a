source flow/settings.tcl
source flow/corners.tcl
source scripts/stage_checks.tcl

read_db $::env(CORRELATION_DB)
set ::clock_tree_built 1
source flow/timing_setup.tcl

proc pin_or_port {name} {
  if {[string first / $name] >= 0} {
    return [get_pins $name]
  }
  return [get_ports $name]
}

# worst path of each listed path of this session's mode
set mode $::env(CORRELATION_MODE)
set out $::env(CORRELATION_OUT)
set table [open $out.tsv w]
puts $table [join {name slack_ps startpoint launch_clock capture_clock} \t]
close [open $out.rpt w]
set list [open $::env(CORRELATION_PATHS)]
gets $list
set count 0
while {[gets $list line] >= 0} {
  lassign [split $line \t] name path_mode scene side from to
  if {$path_mode ne $mode} {
    continue
  }
  set limits [list -to [pin_or_port $to]]
  if {$from ne "-"} {
    lappend limits -from [pin_or_port $from]
  }
  set worst ""
  foreach end [find_timing_paths -path_delay $side -scenes $scene {*}$limits -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    utl::error FLW 321 "no timed path for $name ($side at $scene)"
  }
  set clocks {}
  foreach property {startpoint_clock endpoint_clock} {
    set clock [get_property $worst $property]
    lappend clocks [expr {$clock in {"" NULL} ? "-" : [get_name $clock]}]
  }
  puts $table [join [list $name [format %.2f [get_property $worst slack]] \
    [get_full_name [get_property $worst startpoint]] {*}$clocks] \t]
  set report [open $out.rpt a]
  puts $report "== $name"
  close $report
  report_checks -path_delay $side -scenes $scene {*}$limits -format full_clock_expanded -fields {slew cap} -digits 2 \
    >> $out.rpt
  incr count
}
close $list
close $table
utl::info FLW 322 "$count paths of $mode timed"
foreach {scene side} {ss max ff min} {
  set worst [sta::worst_slack_scene [sta::find_scene $scene] $side]
  utl::info FLW 323 [format "$mode: worst %s slack at %s %.2f ps" [dict get {max setup min hold} $side] $scene [expr {$worst * 1e12}]]
}
