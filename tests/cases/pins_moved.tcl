# a strip database with cmd_valid one M5 track east and bar_valid and bar_ready swapped
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_box {name} {
  set bpin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  return [list $bpin [lindex [$bpin getBoxes] 0]]
}

proc redraw {bpin layer x1 y1 x2 y2} {
  foreach box [$bpin getBoxes] {
    odb::dbBox_destroy $box
  }
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
}

lassign [pin_box cmd_valid] bpin box
set step [expr {round(0.048 * $dbu)}]
redraw $bpin [$box getTechLayer] [expr {[$box xMin] + $step}] [$box yMin] [expr {[$box xMax] + $step}] [$box yMax]

lassign [pin_box bar_valid] valid_pin valid_box
lassign [pin_box bar_ready] ready_pin ready_box
set valid [list [$valid_box getTechLayer] [$valid_box xMin] [$valid_box yMin] [$valid_box xMax] [$valid_box yMax]]
set ready [list [$ready_box getTechLayer] [$ready_box xMin] [$ready_box yMin] [$ready_box xMax] [$ready_box yMax]]
redraw $valid_pin {*}$ready
redraw $ready_pin {*}$valid

write_db $::env(BAD_DB)
