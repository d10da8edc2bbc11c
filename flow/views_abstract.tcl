source $::env(GCU_ROOT)/flow/kit.tcl
set views_dir $::env(VIEWS_DIR)
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    utl::error FLW 104 "the database has no $supply pin"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
        utl::error FLW 105 "$supply has a pin shape on [[$box getTechLayer] getName], not $supply_pin_layer"
      }
    }
  }
}

file mkdir $views_dir/work
write_abstract_lef -bloat_occupied_layers $views_dir/work/gcu_cover.lef

# The top's own M9 straps land on the supply pins, so M9 keeps its pin shapes and no cover.
set file [open $views_dir/work/gcu_cover.lef]
set abstract [read $file]
close $file
set obstructions [string first "\n  OBS\n" $abstract]
set cover [string range $abstract $obstructions end]
if {$obstructions < 0 || ![regsub "\n *LAYER $supply_pin_layer ;\n *RECT \[^\n\]*;" $cover "" cover]} {
  utl::error FLW 106 "the abstract has no $supply_pin_layer cover obstruction to take out"
}
set file [open $views_dir/gcu.lef w]
puts -nonewline $file "[string range $abstract 0 [expr {$obstructions - 1}]]$cover"
close $file
