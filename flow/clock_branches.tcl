# The tree builder pads the shallow branches of the always-on group with delay buffers
# (ahead of the always-on gate, and on the tck side of the fabric mux for shift). Those
# branches hold the port capture registers, whose hold is taken against the early edge of
# the register at the mean arrival, so their clock pins are moved up past the padding and
# a buffer left without loads is removed. A limit of all stops where the tree branches.

proc padding_buffers {clock_pin limit} {
  set net [$clock_pin getNet]
  set padding {}
  while {$net ne "NULL" && ($limit eq "all" || [llength $padding] < $limit)} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      break
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        incr loads
      }
    }
    if {$limit eq "all" && $loads > 1} {
      break
    }
    lappend padding $inst
    set net [[$inst findITerm A] getNet]
  }
  return [list $net $padding]
}

set block [ord::get_db_block]
foreach {pattern pin_name limit} $early_branches {
  set clock_pins {}
  foreach inst [$block getInsts] {
    if {[matches_any [$inst getName] $pattern] && [$inst findITerm $pin_name] ne "NULL"} {
      lappend clock_pins [$inst findITerm $pin_name]
    }
  }
  if {[llength $clock_pins] == 0} {
    utl::error FLW 62 "no instance matches $pattern with a pin $pin_name"
  }

  foreach clock_pin $clock_pins {
    set name "[[$clock_pin getInst] getName]/$pin_name"
    lassign [padding_buffers $clock_pin $limit] net padding
    if {[llength $padding] == 0} {
      utl::warn FLW 63 "$name has no delay buffer ahead of it on [[$clock_pin getNet] getName]"
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $net
    set removed 0
    foreach buffer $padding {
      set out [[$buffer findITerm Y] getNet]
      if {$out ne "NULL" && [llength [$out getITerms]] > 1} {
        break
      }
      odb::dbInst_destroy $buffer
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr removed
    }
    utl::info FLW 64 "$name moved [llength $padding] buffers up onto [$net getName], $removed of them removed"
  }
}
