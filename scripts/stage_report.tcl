proc scene_slack {scene side} {
  set slack [sta::worst_slack_scene [sta::find_scene $scene] $side]
  if {$slack > 1e-3} {
    return "none"
  }
  return [format %.1f [expr {$slack * 1e12}]]
}

# one line per stage for the run table, also kept in the reports folder
proc report_stage {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set fill 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
      incr fill
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
  set line [format "%s: %d cells (%.1f um2) and %d fillers; setup slack ss %s ff %s ps; hold slack ss %s ff %s ps; setup tns %.0f ps" \
    $stage $cells $area $fill [scene_slack ss max] [scene_slack ff max] [scene_slack ss min] [scene_slack ff min] \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  utl::info FLW 200 $line
  set out [open $::env(REPORTS_DIR)/${stage}_summary.txt w]
  puts $out $line

  # the other modes' scenes, where the stage times them
  foreach scene [lrange [sta::scenes] 2 end] {
    set name [$scene name]
    set line [format "%s: %s setup slack %s ps, hold slack %s ps" $stage $name [scene_slack $name max] [scene_slack $name min]]
    utl::info FLW 201 $line
    puts $out $line
  }
  close $out
}

# global routing that fails on any overflow left in its final congestion report
proc route_globally {args} {
  utl::teeStringBegin
  global_route {*}$args -verbose
  set log [utl::teeStringEnd]
  if {![regexp -line {^Total\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+[0-9]+\s*/\s*[0-9]+\s*/\s*([0-9]+)\s*$} $log -> overflow]} {
    utl::error FLW 74 "global routing printed no congestion total"
  }
  if {$overflow > 0} {
    utl::error FLW 75 "global routing ends with an overflow of $overflow"
  }
  utl::info FLW 76 "global routing without overflow"
}

# markers left by the detailed router, one block per marker in its report
proc router_markers {report} {
  if {![file exists $report]} {
    utl::error FLW 72 "the router wrote no violation report ($report)"
  }
  set markers 0
  set in [open $report]
  while {[gets $in line] >= 0} {
    if {[string match -nocase "*violation type*" $line]} {
      incr markers
    }
  }
  close $in
  if {$markers == 0 && [file size $report] > 0} {
    utl::error FLW 77 "[file tail $report] holds lines but no marker that could be read"
  }
  utl::info FLW 73 "$markers router violations in [file tail $report]"
  return $markers
}
