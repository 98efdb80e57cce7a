# a cell moved into the halo of an sram
set block [ord::get_db_block]
foreach macro [$block getInsts] {
  if {[[$macro getMaster] isBlock]} {
    break
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [string match *BUF* [[$inst getMaster] getName]]} {
    break
  }
}
set box [$macro getBBox]
$inst setLocation [expr {[$box xMax] + 108}] [expr {[$box yMin] + 2700}]
