# usage: tclsh scripts/liberty_without_power.tcl KIT_LIB OUT_LIB
lassign $argv source target

set in [open $source]
set out [open $target.tmp w]
set depth 0
set skip 0
while {[gets $in line] >= 0} {
  if {!$skip && [regexp {^\s*(internal_power|leakage_power)\s*\(.*\)\s*\{} $line]} {
    set skip 1
    set depth 0
  }
  if {$skip} {
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    if {$depth <= 0} { set skip 0 }
    continue
  }
  if {[regexp {^\s*cell_leakage_power\s*:} $line]} continue
  puts $out $line
}
close $in
close $out

# the copy must keep every pin and timing group of the kit's view, with its braces balanced
foreach file [list $source $target.tmp] {
  set in [open $file]
  set text [read $in]
  close $in
  lappend counts [regexp -all {\m(pin|bus)\s*\(} $text] [regexp -all {timing\s*\(\s*\)} $text]
}
lassign $counts source_pins source_timing target_pins target_timing
set open [regexp -all {\{} $text]
set close [regexp -all {\}} $text]
set power [regexp -all {(internal_power|leakage_power)\s*\(} $text]
if {$target_pins != $source_pins || $target_timing != $source_timing || $open != $close || $power != 0} {
  file delete $target.tmp
  error "$target: $target_pins of $source_pins pins and $target_timing of $source_timing timing groups kept, $open opening and $close closing braces, $power power groups left"
}
file rename -force $target.tmp $target
