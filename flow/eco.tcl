source $::env(GCU_ROOT)/flow/kit.tcl
source $::env(GCU_ROOT)/flow/corners.tcl
set_thread_count $::env(THREADS)
read_kit_corners $stage_dir/routed.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
free_scan_enable
kit_dont_use
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.25

# The clock port's own net is routed at the default width (see drt.tcl); a database routed before
# that rule was dropped gets the net routed again here.
set clock_port_net [[$block findBTerm clk] getNet]
set reroute {}
if {[$clock_port_net getNonDefaultRule] ne "NULL"} {
  $clock_port_net setNonDefaultRule NULL
  dict set reroute [$clock_port_net getName] $clock_port_net
}

# extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef routed.spef
read_spef -corner slow routed.spef
read_spef -corner fast routed.spef
report_corners "routed"

# repair on the routed database
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 5 -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 5 -allow_setup_violations -skip_pin_swap -skip_gate_cloning
detailed_placement

# The router keeps the wires of every net it is not told about, so each net on a new, moved or
# resized cell loses its wires and is routed again.
set touched $reroute
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 90 "[dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file eco_congestion.rpt

estimate_parasitics -global_routing
report_corners "after the repair, estimated"
place_fill

# The router crashed when started in this session, after the parasitics had been read, so it runs
# in a session of its own (eco_route.tcl).
write_db $stage_dir/eco_placed.odb
