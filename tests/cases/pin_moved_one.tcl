# a database with smem_wr_valid one track north on its west edge layer
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set bpin [lindex [[$block findBTerm smem_wr_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set pitch [lindex [[$block findTrackGrid $layer] getGridPatternY 0] 2]
set rectangle [list [$box xMin] [expr {[$box yMin] + $pitch}] [$box xMax] [expr {[$box yMax] + $pitch}]]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer {*}$rectangle
write_db $::env(BAD_DB)
