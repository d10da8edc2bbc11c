source $::env(GCU_ROOT)/flow/kit.tcl
source $::env(GCU_ROOT)/flow/corners.tcl
set_thread_count $::env(THREADS)
read_kit_corners $stage_dir/cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
free_scan_enable
kit_dont_use
set block [ord::get_db_block]

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_iterations 100 -congestion_report_file grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "after global route"

# repair on global-route parasitics
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file grt_congestion_design.rpt
estimate_parasitics -global_routing
report_corners "after repair_design"

global_route -start_incremental
repair_timing -setup -repair_tns 100 -setup_margin 5 -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 10 -allow_setup_violations -skip_pin_swap -skip_gate_cloning
# the last setup pass keeps the hold buffers and sizes around them
repair_timing -setup -repair_tns 100 -setup_margin 5 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
detailed_placement
global_route -end_incremental -congestion_report_file grt_congestion_timing.rpt
estimate_parasitics -global_routing
report_corners "after repair_timing"

# ASAP7 has no antenna rules, so this is expected to find nothing
check_antennas -report_file grt_antennas.rpt
check_placement -verbose
write_reports grt
write_db $stage_dir/grt.odb
