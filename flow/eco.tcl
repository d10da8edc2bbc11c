source $::env(GCU_ROOT)/flow/kit.tcl
source $::env(GCU_ROOT)/flow/corners.tcl
set_thread_count $::env(THREADS)
read_kit_corners $stage_dir/routed.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
free_scan_enable

# OpenRCX rewrites every wire of the database in its own order and drops the router's patches,
# and the detailed router misreads wires in that order (runs/eco-2.rst). This session therefore
# only extracts, and never writes the database. The repair reads the routed database afresh.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/routed.spef
read_spef -corner slow $stage_dir/routed.spef
read_spef -corner fast $stage_dir/routed.spef
report_corners "routed"
write_reports routed
