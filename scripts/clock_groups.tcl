proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc root_gate_group {inst_name} {
  foreach {group patterns} $::shift_groups {
    if {[matches_any $inst_name $patterns]} {
      return $group
    }
  }
  return ""
}

# walk back from a clock pin through buffers, inverters and local gates
# until a root gate, a port or another cell is reached
proc clock_group {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set name [$net getName]
    if {[info exists ::clock_group_cache($name)]} {
      return $::clock_group_cache($name)
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set group [root_gate_group [$inst getName]]
    if {$group ne ""} {
      set ::clock_group_cache([[$iterm getNet] getName]) $group
      return $group
    }
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc shift_group_index {group} {
  set index 0
  foreach {name patterns} $::shift_groups {
    if {$name eq $group} {
      return $index
    }
    incr index
  }
  return -1
}

# the database keeps brackets of flattened names escaped
proc matches_any {name patterns} {
  set name [string map {\\ {}} $name]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
