# a database whose core ends 8 um short of the north edge, rows included
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set top [expr {[$core yMax] - 8 * [$block getDbUnitsPerMicron]}]

foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $top} {
    odb::dbRow_destroy $row
  }
}
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $top]

write_db $::env(BAD_DB)
