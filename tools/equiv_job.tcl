# usage: tclsh tools/equiv_job.tcl WORK_DIR NETLIST REMOVED_PORTS THREADS LIBERTY..
lassign $argv work netlist removed threads
set liberty [lrange $argv 4 end]

# netlist copy, the removed outputs left as plain wires
set in [open $netlist]
set text [read $in]
close $in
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
set out [open $work/in/net.v w]
puts -nonewline $out $text
close $out

# job from its template
set in [open [file dirname [info script]]/equiv_job.yaml]
set job [read $in]
close $in
set quoted [lmap file $liberty { format '%s' $file }]
set job [string map [list @LIBERTY@ [join $quoted ", "] @THREADS@ $threads] $job]
set out [open $work/job.yaml w]
puts -nonewline $out $job
close $out
