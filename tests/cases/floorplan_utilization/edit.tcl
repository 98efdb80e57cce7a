# a core 100 rows shorter than the frozen outline, so the same cells fill more of it
set block [ord::get_db_block]
foreach row [lrange [$block getRows] 0 99] {
  odb::dbRow_destroy $row
}
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [expr {[$core yMin] + 100 * 270}] [$core xMax] [$core yMax]]
