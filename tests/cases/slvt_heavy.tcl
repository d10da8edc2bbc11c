# a database with two logic cells in every five swapped to their SLVT twins
read_db $::env(SOURCE_DB)
set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} twin]} continue
  if {[incr count] % 5 < 2} {
    $inst swapMaster [$db findMaster $twin]
  }
}
write_db $::env(BAD_DB)
