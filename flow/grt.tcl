source $::env(GCU_ROOT)/flow/kit.tcl
source $::env(GCU_ROOT)/flow/corners.tcl
set_thread_count $::env(THREADS)
read_kit_corners $stage_dir/cts.odb
set ::clock_tree_built 1

# Signal wires after global route, fitted to the sign-off extraction of the route-2 database
# (runs/correlation.rst): capacitance on the estimate's own lengths, resistance at the extraction
# rules' values times 1.43, where the wire delay to the loads matched.
proc read_routed_constraints {} {
  read_constraints $::env(SDC_FUNC)
  set_layer_rc -layer M2 -resistance 4.2362E-02 -capacitance 1.0932E-01
  set_layer_rc -layer M3 -resistance 4.4606E-02 -capacitance 1.7801E-01
  set_layer_rc -layer M4 -resistance 2.5715E-02 -capacitance 1.6052E-01
  set_layer_rc -layer M5 -resistance 2.7079E-02 -capacitance 1.4679E-01
  set_layer_rc -layer M6 -resistance 1.6937E-02 -capacitance 1.9589E-01
  set_layer_rc -layer M7 -resistance 1.7835E-02 -capacitance 1.7878E-01
  free_scan_enable
}

read_routed_constraints
kit_dont_use
set block [ord::get_db_block]

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_iterations 100 -congestion_report_file grt_congestion.rpt -verbose
estimate_parasitics -global_routing
# The port budgets take their reference register when the constraints are read, so they are read
# again once the wires have parasitics, as sign-off reads them after its extraction.
read_routed_constraints
estimate_parasitics -global_routing
report_corners "after global route"

# repair on global-route parasitics
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file grt_congestion_design.rpt
estimate_parasitics -global_routing
report_corners "after repair_design"

# The estimate still reads about 11 ps better than the extraction on the L1 response bus, which
# the setup margin covers.
global_route -start_incremental
repair_timing -setup -repair_tns 100 -setup_margin 15 -skip_pin_swap -skip_gate_cloning
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 10 -allow_setup_violations -skip_pin_swap -skip_gate_cloning
# the last setup pass keeps the hold buffers and sizes around them
repair_timing -setup -repair_tns 100 -setup_margin 15 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
# timing repair lengthens nets, so slew and load are repaired once more after it
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file grt_congestion_timing.rpt
estimate_parasitics -global_routing
report_corners "after repair_timing"

# ASAP7 has no antenna rules, so this is expected to find nothing
check_antennas -report_file grt_antennas.rpt
check_placement -verbose
write_reports grt
write_db $stage_dir/grt.odb
