set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set column [expr {($core_x1 - $core_x0) / 4.0}]

set master [[ord::get_db] findMaster $macro_master]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set pin_box [[$master findMTerm {raddr_in[0]}] getBBox]
set pin_offset [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]

# pins of the macro sit on its west edge, so they must land on the vertical tracks above it
set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $pin_ver_layer]]
set track_origin [expr {[lindex [$grid getGridPatternX 0] 0] / double($dbu)}]
set track_pitch [expr {[lindex [$grid getGridPatternX 0] 2] / double($dbu)}]

proc snap_to_track {x orient direction} {
  global macro_width pin_offset track_origin track_pitch
  if {$orient eq "MY"} {
    set pin [expr {$macro_width - $pin_offset}]
  } else {
    set pin $pin_offset
  }
  set steps [expr {($x + $pin - $track_origin) / $track_pitch}]
  if {$direction > 0} {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  return [expr {$track_origin + $steps * $track_pitch - $pin}]
}

# slice of each sram from its clock, copy from its name
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set name [$inst getName]
  set group [clock_group [$inst findITerm wclk]]
  if {![regexp {^slice([0-3])$} $group -> slice]} {
    utl::error FLW 10 "sram $name is clocked from '$group', not from a slice gate"
  }
  set copy ""
  foreach {kind patterns} $sram_copies {
    if {[matches_any $name $patterns]} {
      set copy $kind
    }
  }
  if {$copy eq ""} {
    utl::error FLW 11 "sram $name matches no copy pattern"
  }

  # the alu copy faces the middle of its column
  # a load copy stands across the load channel from its own slice and faces the channel, so that its write
  # port from the slice and its read port into the load issue register both lie in front of its pins
  set west [expr {$core_x0 + $slice * $column}]
  set east [expr {$west + $column}]
  set boundary [expr {$core_x0 + (2 * ($slice / 2) + 1) * $column}]
  set even [expr {$slice % 2 == 0}]
  if {$copy eq "load" && $even} {
    set orient R0
    set x [snap_to_track [expr {$boundary + $load_channel / 2.0}] $orient 1]
  } elseif {$copy eq "load"} {
    set orient MY
    set x [snap_to_track [expr {$boundary - $load_channel / 2.0 - $macro_width}] $orient -1]
  } elseif {$even} {
    set orient MY
    set x [snap_to_track $west $orient 1]
  } else {
    set orient R0
    set x [snap_to_track [expr {$east - $macro_width}] $orient -1]
  }
  place_macro -macro_name $name -location [list $x $core_y0] -orientation $orient
  $inst setPlacementStatus FIRM
  utl::info FLW 12 "sram $name: slice $slice $copy copy at [format %.3f $x] [format %.3f $core_y0] $orient"
  incr placed
}
if {$placed != 8} {
  utl::error FLW 13 "found $placed srams, expected 8"
}
