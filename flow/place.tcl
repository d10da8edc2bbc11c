source $::env(GCU_ROOT)/flow/kit.tcl
source $::env(GCU_ROOT)/flow/scan.tcl
set_thread_count $::env(THREADS)
read_kit $stage_dir/floorplan.odb
read_constraints $::env(SDC_FUNC)
kit_dont_use
set block [ord::get_db_block]

scan_swap
set_routing_layers -signal $signal_layers -clock $clock_layers

# SLVT is kept for the last timing repair
set_dont_use *_ASAP7_75t_SL
global_placement -density 0.60 -timing_driven -routability_driven -pad_left 1 -pad_right 1
write_db $stage_dir/global_placed.odb

# The staging channel's density cap guides global placement only. The detailed placer takes
# every blockage that is not soft as a hard one, so the cap is measured and then removed.
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} {
    set box [$blockage getBBox]
    set density [channel_density $box]
    utl::info FLW 41 [format "staging channel at %.1f%% density after global placement, capped at %.0f%%" \
      $density [$blockage getMaxDensity]]
    odb::dbStringProperty_create $block gcu_channel_density_pct [format %.1f $density]
    odb::dbBlockage_destroy $blockage
  }
}

scan_stitch 32
check_constraints

# The resizer leaves a net under case analysis alone, so scan_en gets its buffers and its
# repair with the case lifted.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
report_setup "after repair_design"
repair_timing -setup -repair_tns 100
report_setup "after LVT repair"

unset_dont_use *_ASAP7_75t_SL
estimate_parasitics -placement
if {[worst_slack -max] < 0} {
  repair_timing -setup -repair_tns 100
}
report_setup "after SLVT repair"
detailed_placement
optimize_mirroring
check_placement -verbose

# figures
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > worst_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > worst_endpoints.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > electrical.rpt
set slvt [slvt_share]
if {$slvt > 32.0} {
  utl::warn FLW 40 [format "SLVT holds %.1f%% of the cells, over the 32%% allowed" $slvt]
}
odb::dbStringProperty_create $block gcu_slvt_pct [format %.2f $slvt]
odb::dbStringProperty_create $block gcu_setup_wns_ps [format %.1f [worst_slack -max]]
odb::dbStringProperty_create $block gcu_setup_tns_ps [format %.1f [total_negative_slack -max]]
write_db $stage_dir/placed.odb
write_verilog $stage_dir/placed.v
