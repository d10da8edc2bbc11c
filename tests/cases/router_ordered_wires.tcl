# a small chain, routed clean, and its copy after OpenRCX, for the detailed router to read again
set platform $::env(FLOW_HOME)/platforms/asap7

# second session: route a saved database again
if {[info exists ::env(CASE_DB)]} {
  read_db $::env(CASE_DB)
  set_routing_layers -signal M2-M7
  detailed_route -droute_end_iter 1 -verbose 1
  exit
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_*.lib*] 0]
read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_*.lib*] 0]
read_verilog [file dirname [info script]]/router_ordered_wires.v
link_design chain
initialize_floorplan -site asap7sc7p5t -die_area {0 0 12 12} -core_area {1.08 1.08 10.8 10.8}
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -skip_io -density 0.6
detailed_placement
set_routing_layers -signal M2-M7
global_route
detailed_route
write_db $::env(CASE_OUT)/routed.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_db $::env(CASE_OUT)/extracted.odb
