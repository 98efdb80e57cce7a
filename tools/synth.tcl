# usage: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
set out [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out/reports

set_thread_count $env(SYNTH_THREADS)

# libraries, slow corner; the SRAM's view comes last because the first one sets the units
read_liberty {*}$env(SYNTH_LIBERTY)

# cells
# Fractional drives and delay cells are barred as in the kit's own flow, DFFHQx4 has no scan
# twin, and the layout flow swaps in the scan flops itself.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF*_ASAP7*}

# registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# local clock gates
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4 -max_bits 32

# design and constraints
read_rtl -top shikra_iq {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
write_hints $out/hints

# reports
report_results > $out/reports/results.txt
report_cell_usage -flat > $out/reports/cells.txt
report_checks -path_count 20 > $out/reports/setup.txt
report_wns > $out/reports/wns.txt

set cells 0
set logic 0
set slvt 0
set registers 0
foreach cell [all_registers -cells] {
  if {![get_property $cell is_macro]} { incr registers }
}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} continue
  incr cells
  if {[string match *_SL $master]} { incr slvt }
  if {![get_property $cell is_buffer] && ![string match TIE* $master]} { incr logic }
}
set summary [open $out/reports/summary.txt w]
puts $summary "cells $cells"
puts $summary "logic cells $logic"
puts $summary "registers $registers"
puts $summary "slvt cells $slvt ([format %.1f [expr {100.0 * $slvt / $cells}]]%)"
puts $summary "worst setup slack [format %.1f [worst_slack -max]] ps"
close $summary

# netlist
set netlist $out/shikra_iq.synth.v
write_netlist $netlist.raw

# Synthesis ties the test enable of each clock gate that it infers low. It is rewired to
# scan_en here so that shift clocks every register behind such a gate, and tie cells left
# without a load are dropped.
set in [open $netlist.raw]
set text [read $in]
close $in
set gates [regsub -all {(ICGx\w+ clockgate\S*\s*\([^;]*?\.SE\()[^)]*\)} $text {\1scan_en)} text]
foreach {tie net} [regexp -all -inline {\n\s*TIE(?:LO|HI)x\w+\s+\S+\s*\(\s*\.[HL]\(([^()\s]+)\)\s*\);} $text] {
  regsub -all {[][\\.$()*+?{}^|]} $net {\\&} name
  if {[regexp -all "(^|\[^\\w\$\])${name}(\[^\\w\$\[\]|$)" $text] == 2} {
    set text [string map [list $tie ""] $text]
    regsub "\n\\s*wire\\s+$name\\s*;" $text "" text
  }
}
set outfile [open $netlist w]
puts -nonewline $outfile $text
close $outfile
file delete $netlist.raw
puts "$gates inferred clock gates take scan_en on their test enable"
