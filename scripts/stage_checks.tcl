proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set unmatched 0
  foreach line [split $log "\n"] {
    if {[regexp {not found} $line]} {
      incr unmatched
    }
  }
  if {$unmatched > 0} {
    utl::error FLW 90 "$unmatched constraints in $sdc match nothing"
  }
}

# an endpoint that only a set_max_delay from an unclocked port bounds is listed as
# unconstrained by the checker, so each listed one is timed before it counts
proc check_endpoints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock
  set log [utl::teeStringEnd]
  if {[regexp -nocase {([0-9]+) .*(unclocked|no clock)} $log -> count] && $count > 0} {
    utl::error FLW 92 "$count registers without a clock"
  }
  set open {}
  set bounded 0
  if {[regexp {([0-9]+) unconstrained endpoints} $log -> count] && $count > 0} {
    set listed [lrange [split [string trim [lindex [regexp -inline {unconstrained endpoints\.?\n(.*)} $log] 1]] "\n"] 0 [expr {$count - 1}]]
    if {[llength $listed] != $count} {
      utl::error FLW 91 "could not read the $count unconstrained endpoints"
    }
    foreach endpoint $listed {
      set endpoint [string trim $endpoint]
      utl::teeStringBegin
      report_checks -path_delay max -to [get_pins -quiet $endpoint] -format end
      set timed [utl::teeStringEnd]
      if {[regexp {max_delay|-?[0-9]+\.[0-9]+\s*\(?(MET|VIOLATED)} $timed]} {
        incr bounded
      } else {
        lappend open $endpoint
      }
    }
  }
  if {[llength $open] > 0} {
    utl::error FLW 91 "[llength $open] unconstrained endpoints, such as [lindex $open 0]"
  }
  utl::info FLW 93 "every endpoint constrained ($bounded by a path delay only), every register clocked"
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::error FLW 94 "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 95 "macro $name lies outside the core"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        utl::error FLW 96 "macro $name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  utl::info FLW 97 "[llength $boxes] macros inside the core, fixed and apart"
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        incr open
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 98 "$open supply pins are not on their net"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  utl::info FLW 99 "every supply pin on its net, both grids connected"
}

proc report_utilization {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  set area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    incr count
  }
  utl::info FLW 100 [format "%s: %d instances, %.1f um2 over a core of %.1f um2, utilization %.2f%%" \
    $stage $count $area $core_area [expr {100.0 * $area / $core_area}]]
}

# a cell whose outputs drive nothing is left over from an edit, spare cells aside
proc check_unloaded_cells {allowed} {
  set block [ord::get_db_block]
  set unloaded {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [matches_any [$inst getName] $allowed]} {
      continue
    }
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        incr loaded
      }
    }
    if {$outputs > 0 && $loaded == 0} {
      lappend unloaded [$inst getName]
    }
  }
  if {[llength $unloaded] > 0} {
    utl::error FLW 101 "[llength $unloaded] cells drive nothing, such as [lindex $unloaded 0] ([[[$block findInst [lindex $unloaded 0]] getMaster] getName])"
  }
  utl::info FLW 102 "every cell drives a load"
}
