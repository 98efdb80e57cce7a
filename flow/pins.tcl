set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
set macro_height [expr {[[[ord::get_db] findMaster $macro_master] getHeight] / double($dbu)}]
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

# north: lane k over slice k, controls and clock in the middle
set gap [expr {$pin_middle_width / 2.0}]
constrain north0 top [expr {$core_x0 + $pin_edge_margin}] [expr {$core_x0 + $column - 0.5}]
constrain north1 top [expr {$core_x0 + $column + 0.5}] [expr {$middle_x - $gap}]
constrain north_middle top [expr {$middle_x - $gap + 0.5}] [expr {$middle_x + $gap - 0.5}]
constrain north2 top [expr {$middle_x + $gap}] [expr {$core_x0 + 3 * $column - 0.5}]
constrain north3 top [expr {$core_x0 + 3 * $column + 0.5}] [expr {$core_x1 - $pin_edge_margin}]

# south: alu port k below slice k, load port p centred on its pair boundary
set half_channel [expr {$load_channel / 2.0}]
set edges [list [expr {$core_x0 + $pin_edge_margin}]]
for {set port 0} {$port < 2} {incr port} {
  set boundary [expr {$core_x0 + (2 * $port + 1) * $column}]
  constrain load$port bottom [expr {$boundary - $half_channel + 0.5}] [expr {$boundary + $half_channel - 0.5}]
  lappend edges [expr {$boundary - $half_channel}] [expr {$boundary + $half_channel}]
}
lappend edges [expr {$core_x1 - $pin_edge_margin}]
set middle [expr {$core_x0 + 2 * $column}]
constrain alu0 bottom [lindex $edges 0] [lindex $edges 1]
constrain alu1 bottom [lindex $edges 2] [expr {$middle - 0.25}]
constrain alu2 bottom [expr {$middle + 0.25}] [lindex $edges 3]
constrain alu3 bottom [lindex $edges 4] [lindex $edges 5]

# east: load-pipe returns level with the wakeup spine
constrain east right [expr {$middle_y - $spine_pin_height / 2.0}] [expr {$middle_y + $spine_pin_height / 2.0}]

# west: bus interface above the middle, test below it and clear of the slice 0 srams
constrain west_upper left [expr {$middle_y + $pin_edge_margin}] [expr {$core_y1 - $pin_edge_margin}]
constrain west_lower left [expr {$core_y0 + $macro_height + $macro_halo + $pin_edge_margin}] [expr {$middle_y - $pin_edge_margin}]

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer
