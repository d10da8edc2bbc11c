# usage: SOURCE_DB=final.odb BAD_DEF=trunk_even.def GCU_ROOT=... GCU_BUILD=... VARIANT=... FLOW_HOME=...
#        openroad -exit tests/cases/trunk_even_width.tcl
# Release 1.4's trunk rule, twice the minimum width, put back on a final database and the trunk
# routed again. The DEF, streamed as the gds stage does, must fail make layout-rules on M4.W.3.
source $::env(GCU_ROOT)/flow/kit.tcl
set_thread_count 6
read_kit $::env(SOURCE_DB)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100
global_route -start_incremental

create_ndr -name clock_trunk_even -width {M4 0.048 M5 0.048 M6 0.064 M7 0.064} \
  -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set count 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    assign_ndr -ndr clock_trunk_even -net [$net getName]
    odb::dbWire_destroy [$net getWire]
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 130 "no net under the trunk rule"
}

global_route -end_incremental
detailed_route -or_seed 1 -verbose 1
write_def $::env(BAD_DEF)
