source $::env(GCU_ROOT)/flow/kit.tcl
source $::env(GCU_ROOT)/flow/corners.tcl
set_thread_count $::env(THREADS)
read_kit_corners $stage_dir/eco_placed.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
free_scan_enable
set_routing_layers -signal $signal_layers -clock $clock_layers

# Routed incrementally on top of the kept wires, the router crashed in track assignment. Every
# signal wire is taken off, and the nets are routed again along the new global routes.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc eco_violations.rpt -or_seed 1 -verbose 1
check_antennas -report_file eco_antennas.rpt
estimate_parasitics -global_routing
report_corners "after the ECO, estimated"
write_db $stage_dir/eco.odb
