source flow/settings.tcl
source flow/backend_settings.tcl
source flow/corners.tcl
source scripts/clock_groups.tcl
source scripts/stage_checks.tcl

read_db $::env(ECO_TIMING_DB)
set ::clock_tree_built 1
read_constraints $::env(ECO_TIMING_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
source flow/layer_rc.tcl
foreach scene {ss ff} {
  read_spef -corner $scene $::env(ECO_TIMING_SPEF)
}

# worst slack of the paths through a pin, or "none" where no timed path passes it
proc slack_through {pin side scene} {
  with_output_to_variable text {
    report_checks -through [get_pins $pin] -path_delay $side -scenes $scene -format end -digits 1
  }
  if {![regexp {(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $text -> slack]} {
    return none
  }
  return $slack
}

# every output of a spare that the ECO uses
set out [open $::env(ECO_TIMING_OUT) w]
puts $out [format "%-18s %-24s %12s %12s" spare output "setup ss ps" "hold ff ps"]
set in [open $::env(ECO_SCRIPT)]
while {[gets $in line] >= 0} {
  if {![regexp {^\s*eco_spare\s+(\S+)} $line -> spare]} {
    continue
  }
  set inst [[ord::get_db_block] findInst $spare]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm isOutputSignal] == 0} {
      continue
    }
    set pin $spare/[[$iterm getMTerm] getName]
    puts $out [format "%-18s %-24s %12s %12s" $spare [[$iterm getNet] getName] \
      [slack_through $pin max ss] [slack_through $pin min ff]]
  }
}
close $in
close $out
