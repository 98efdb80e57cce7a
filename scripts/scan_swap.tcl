set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# odb cannot swap masters with a different pin count, so each flop is rebuilt
set swapped 0
set excluded 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[HL]QNx[0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> base vt]} {
    continue
  }
  set name [$inst getName]
  if {[matches_any $name $scan_exclude]} {
    incr excluded
    continue
  }
  if {![dict exists $scan_twins $base]} {
    utl::error FLW 30 "no scan twin for $master_name ($name)"
  }
  set twin [$db findMaster [dict get $scan_twins $base]_ASAP7_75t_$vt]
  set scan_inst [odb::dbInst_create $block $twin ${name}__scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

# any plain flop left outside the excluded modules has no twin
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] && ![matches_any [$inst getName] $scan_exclude]} {
    utl::error FLW 31 "flop [$inst getName] ($master_name) stays off the scan chains"
  }
}
utl::info FLW 32 "scan swap: $swapped flops to scan twins, $excluded kept off the chains"
