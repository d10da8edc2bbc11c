source $::env(GCU_ROOT)/flow/kit.tcl
source $::env(GCU_ROOT)/flow/corners.tcl
set_thread_count $::env(THREADS)
read_kit_corners $stage_dir/eco.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set block [ord::get_db_block]

global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
if {![design_is_routed]} {
  utl::error FLW 70 "the design has unrouted nets"
}

write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog $stage_dir/final.v
