# chain 0 starts at its 41st flop, so it is short and 40 flops are left off every chain
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[0]}] getNet]
for {set flop 0} {$flop < 41} {incr flop} {
  set found ""
  set queue [list $net]
  while {$found eq "" && [llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set found $iterm
        break
      }
      if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  if {$flop == 0} {
    set first $found
  }
  set net [[[$found getInst] findITerm QN] getNet]
}
set start [$first getNet]
$first disconnect
$found disconnect
$found connect $start
