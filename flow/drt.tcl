source $::env(GCU_ROOT)/flow/kit.tcl
source $::env(GCU_ROOT)/flow/corners.tcl
set_thread_count $::env(THREADS)
read_kit_corners $stage_dir/grt.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
free_scan_enable
if {![grt::have_routes]} {
  utl::error FLW 60 "grt.odb holds no global routes"
}

set_routing_layers -signal $signal_layers -clock $clock_layers
place_fill

# The trunk's wide rule on the clock port's own net left three Rect Only markers on M5 at the
# east-edge pin, so that net is routed at the default width.
[[[ord::get_db_block] findBTerm clk] getNet] setNonDefaultRule NULL
detailed_route -output_drc drt_violations.rpt -output_maze drt_maze.log \
  -or_seed 1 -drc_report_iter_step 5 -verbose 1
check_antennas -report_file drt_antennas.rpt
write_db $stage_dir/routed.odb
