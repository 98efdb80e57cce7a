source flow/settings.tcl

# typical corner, as sign-off reports power
read_lef $tech_lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $macro_lef
foreach vt $vt_names {
  foreach group $cell_groups {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}

# the SRAM view has no power tables, so each SRAM is given the specification's figure below
read_liberty $::env(CHECK_SRAM_LIBERTY)

read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)

if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted ($::env(CHECK_SPEF))"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

if {[file extension $::env(CHECK_ACTIVITY)] eq ".vcd"} {
  read_vcd -scope $::env(CHECK_SCOPE) $::env(CHECK_ACTIVITY)
} else {
  read_saif -scope $::env(CHECK_SCOPE) $::env(CHECK_ACTIVITY)
}

set report [open $::env(CHECK_REPORT) w]
puts $report "parasitics $parasitics"
puts $report "activity $::env(CHECK_ACTIVITY)"
close $report
report_power -digits 6 >> $::env(CHECK_REPORT)

if {$::env(CHECK_IR) eq ""} {
  exit
}

# static drop at the simulated power, each SRAM at its fixed figure
# the kit's resistances first, since the grid reaches M6 to M9 and their vias
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source flow/layer_rc.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set sram_watts [expr {$::env(CHECK_SRAM_MW) * 1e-3}]
set srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_watts
    incr srams
  }
}
set supply $::env(CHECK_SUPPLY_V)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# The solver feeds a net from all of its pins, so the DEF's pins are taken off and each bump
# feed point becomes a small pin on the top strap.
set half [expr {round(0.25 * [$block getDbUnitsPerMicron])}]
foreach {net points} [list VDD $::env(CHECK_SOURCES_VDD) VSS $::env(CHECK_SOURCES_VSS)] {
  set db_net [$block findNet $net]
  foreach bterm [$db_net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$db_net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $db_net ${net}_bumps]
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach point $points {
    lassign $point layer x y
    set cx [expr {round($x * [$block getDbUnitsPerMicron])}]
    set cy [expr {round($y * [$block getDbUnitsPerMicron])}]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
  }
  $bpin setPlacementStatus FIRM
}

set report [open $::env(CHECK_REPORT) a]
puts $report "srams $srams at $::env(CHECK_SRAM_MW) mW"
puts $report "supply $supply V"
close $report
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $::env(CHECK_IR)_$net.csv
}
