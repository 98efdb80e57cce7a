set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Where the pin map is committed, every pin is placed exactly from it and the rest of this
# file is skipped, so that the arrangement no longer depends on a placement.
if {[file exists $pin_map_file]} {
  set in [open $pin_map_file]
  set mapped 0
  while {[gets $in line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 7} {
      utl::error FLW 26 "pin map line not understood: $line"
    }
    lassign $line name edge layer x y width height
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 27 "pin map names $name, which is not a port"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr mapped
  }
  close $in
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
      utl::error FLW 24 "port [$bterm getName] is missing from the pin map"
    }
  }
  utl::info FLW 25 "$mapped pins placed from $pin_map_file"
  return
}

set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set column [expr {($core_x1 - $core_x0) / 4.0}]
set middle_x [expr {($core_x0 + $core_x1) / 2.0}]
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]
set macro_width [expr {[[[ord::get_db] findMaster $macro_master] getWidth] / double($dbu)}]

# bus widths
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  regexp {^([^\[]+)} $name -> base
  incr width($base)
}

proc port_lane {name lanes} {
  global width
  if {![regexp {^([^\[]+)\[([0-9]+)\]$} $name -> base bit]} {
    return 0
  }
  return [expr {$bit * $lanes / $width($base)}]
}

proc add_pins {key name} {
  global pins
  lappend pins($key) $name
}

# sort every port onto its edge and lane
set north_middle {disp_ready disp_fusion_en disp_slice_en* core_clk core_rst_n}
set west_upper {ahb_* fabric_clk fabric_rst_n}
set west_lower {tck tms tdi tdo trst_n test_mode scan_en scan_in* scan_out*}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[matches_any $name $north_middle]} {
    add_pins north_middle $name
  } elseif {[string match disp_* $name]} {
    add_pins north[port_lane $name 4] $name
  } elseif {[string match iss_alu_* $name]} {
    add_pins alu[port_lane $name 4] $name
  } elseif {[string match iss_ld_* $name]} {
    add_pins load[port_lane $name 2] $name
  } elseif {[string match lret_* $name]} {
    add_pins east $name
  } elseif {[matches_any $name $west_upper]} {
    add_pins west_upper $name
  } elseif {[matches_any $name $west_lower]} {
    add_pins west_lower $name
  } else {
    utl::error FLW 20 "port $name belongs to no edge"
  }
}

proc constrain {key edge from to} {
  global pins
  if {![info exists pins($key)]} {
    utl::error FLW 21 "no ports for $key"
  }
  set_io_pin_constraint -pin_names $pins($key) -region $edge:[format %.3f $from]-[format %.3f $to]
}

# The placer puts slice 0 in the south-west quadrant, slice 1 in the north-west, slice 2 in
# the south-east and slice 3 in the north-east, so the lanes of the north slices take the
# ends of the north edge and those of the south slices the inner quarters.
set gap [expr {$pin_middle_width / 2.0}]
constrain north1 top [expr {$core_x0 + $pin_edge_margin}] [expr {$core_x0 + $column - 0.5}]
constrain north0 top [expr {$core_x0 + $column + 0.5}] [expr {$middle_x - $gap}]
constrain north_middle top [expr {$middle_x - $gap + 0.5}] [expr {$middle_x + $gap - 0.5}]
constrain north2 top [expr {$middle_x + $gap}] [expr {$core_x0 + 3 * $column - 0.5}]
constrain north3 top [expr {$core_x0 + 3 * $column + 0.5}] [expr {$core_x1 - $pin_edge_margin}]

# sram spans along the west edge, halo included
set west_spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set span [list [expr {[$box yMin] / double($dbu) - $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
  if {[$box xMin] / double($dbu) < $middle_x} {
    lappend west_spans $span
  }
}

# south: the alu copies of slices 0 and 2 hold the corners, and each half carries the port of its
# south slice beside that sram, then the pair's load port, then the port of its north slice
set corner [expr {$macro_width + $macro_halo + $pin_edge_margin}]
set third [expr {($middle_x - 0.25 - $core_x0 - $corner) / 3.0}]
set west_start [expr {$core_x0 + $corner}]
set east_start [expr {$core_x1 - $corner}]
constrain alu0 bottom $west_start [expr {$west_start + $third - 0.25}]
constrain load0 bottom [expr {$west_start + $third + 0.25}] [expr {$west_start + 2 * $third - 0.25}]
constrain alu1 bottom [expr {$west_start + 2 * $third + 0.25}] [expr {$middle_x - 0.25}]
constrain alu3 bottom [expr {$middle_x + 0.25}] [expr {$east_start - 2 * $third - 0.25}]
constrain load1 bottom [expr {$east_start - 2 * $third + 0.25}] [expr {$east_start - $third - 0.25}]
constrain alu2 bottom [expr {$east_start - $third + 0.25}] $east_start

# east: load-pipe returns level with the wakeup spine, in the channel between the east load copies
constrain east right [expr {$middle_y - $spine_pin_height / 2.0}] [expr {$middle_y + $spine_pin_height / 2.0}]

# west: bus interface above the srams of slice 1, test between the srams of slice 0
set west_free {}
set from $core_y0
foreach span [lsort -real -index 0 $west_spans] {
  lassign $span low high
  if {$low - $from > 2.0 * $pin_edge_margin} {
    lappend west_free [list [expr {$from + $pin_edge_margin}] [expr {$low - $pin_edge_margin}]]
  }
  set from [expr {max($from, $high)}]
}
lappend west_free [list [expr {$from + $pin_edge_margin}] [expr {$core_y1 - $pin_edge_margin}]]
lassign [lindex $west_free end] from to
if {$from < $middle_y} {
  utl::error FLW 22 "no free stretch of the west edge above the middle for the bus interface"
}
constrain west_upper left $from $to
set lower ""
foreach span $west_free {
  lassign $span from to
  if {$to <= $middle_y && ($lower eq "" || $to - $from > [lindex $lower 1] - [lindex $lower 0])} {
    set lower $span
  }
}
if {$lower eq ""} {
  utl::error FLW 23 "no free stretch of the west edge below the middle for the test ports"
}
constrain west_lower left {*}$lower

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer
