# usage: tclsh tools/equiv_job.tcl WORK_DIR NETLIST REMOVED_PORTS CLOCK_SELECTS THREADS LIBERTY..
lassign $argv work netlist removed selects threads
set liberty [lrange $argv 5 end]

proc read_file {path} {
  set in [open $path]
  set text [read $in]
  close $in
  return $text
}

proc write_file {path text} {
  set out [open $path w]
  puts -nonewline $out $text
  close $out
}

# netlist copy, the removed outputs left as plain wires
set text [read_file $netlist]
if {![regexp -indices {module\s+shikra_iq\s*\(([^;]*)\);} $text -> header]} {
  error "$netlist: no module shikra_iq"
}
set ports [string range $text {*}$header]
foreach port $removed {
  if {![regsub -all "\\m$port\\M\\s*,?" $ports "" ports]} { error "$netlist: no port $port" }
  if {![regsub -all "\\moutput(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $text "wire\\1 $port;" text]} {
    error "$netlist: no output declaration of $port"
  }
}
set ports [string trimright $ports " \n,"]
set text [string replace $text {*}$header $ports]

# register renames for the search
# Synthesis tags each register's name with its kind ($_SDFF_PP0_ is a flop
# with a synchronous reset to 0). A metal ECO that takes a register's reset
# away keeps the name, and the tag then led the search astray until it ran
# out of time, so EQUIV_RENAMES lists "old new" name pairs for the copy. A
# name is only a hint to the search, and nothing in it is believed.
if {[info exists ::env(EQUIV_RENAMES)] && $::env(EQUIV_RENAMES) ne ""} {
  foreach line [split [read_file $::env(EQUIV_RENAMES)] "\n"] {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
    lassign $line old new
    regsub -all {[][\\.$()*+?{}^|]} "\\$old " {\\&} pattern
    set count [regsub -all -- $pattern $text "\\\\$new " text]
    if {$count != 1} { error "$netlist: $count instances named $old, expected one" }
  }
}

# clock selects as boxes
# The checker takes a library clock gate for an enable only where its clock
# reaches it through buffers, inverters and gates, which the OR of each root's
# clock select breaks. Each select becomes a box, compared at its pins, in the
# reference, the netlist and the hints, and its output is a clock of the job.
proc box_select {text instance cell_name where} {
  regsub -all {[][\\.$()*+?{}^|]} "\\$instance " {\\&} name
  set found [regexp -all -inline "(\[A-Za-z_\]\\w*)\\s+$name" $text]
  if {[llength $found] != 2} { error "$where: [expr {[llength $found] / 2}] instances $instance" }
  set master [lindex $found 1]
  regsub "\[A-Za-z_\]\\w*(\\s+$name)" $text "$cell_name\\1" text
  return [list $text $master]
}

proc cell_function {master} {
  regsub {x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $master {} function
  return $function
}

set reference $work/in/ref.v
set golden [read_file $reference]
foreach instance $selects {
  lassign [box_select $golden $instance clock_select $reference] golden master
  lassign [box_select $text $instance clock_select $netlist] text net_master
  # a layout netlist may hold the select at another drive or threshold voltage
  if {[cell_function $master] ne [cell_function $net_master]} {
    error "$instance is $master in the reference and $net_master in $netlist"
  }
}
write_file $reference $golden
write_file $work/in/net.v $text

foreach stage [glob -nocomplain $work/in/hints/*.v] {
  set stage_text [read_file $stage]
  foreach instance $selects {
    if {[string first "\\$instance " $stage_text] >= 0} {
      set stage_text [lindex [box_select $stage_text $instance clock_select $stage] 0]
    }
  }
  write_file $stage $stage_text
}

write_file $work/in/clock_select.lib [join {
  "library(clock_select) \{"
  "  delay_model : table_lookup;"
  "  time_unit : \"1ps\";"
  "  capacitive_load_unit (1, ff);"
  "  cell(clock_select) \{"
  "    is_macro_cell : true;"
  "    dont_use : true;"
  "    pin(A) \{ direction : input; \}"
  "    pin(B) \{ direction : input; \}"
  "    pin(Y) \{ direction : output; \}"
  "  \}"
  "\}"
  ""
} "\n"]

# job from its template
set job [read_file [file dirname [info script]]/equiv_job.yaml]
set quoted [lmap file [concat $liberty in/clock_select.lib] { format '%s' $file }]
set job [string map [list @LIBERTY@ [join $quoted ", "] @THREADS@ $threads] $job]
write_file $work/job.yaml $job
