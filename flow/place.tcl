source $::env(GCU_ROOT)/flow/kit.tcl
source $::env(GCU_ROOT)/flow/scan.tcl
set_thread_count $::env(THREADS)
read_kit $stage_dir/floorplan.odb
read_constraints $::env(SDC_FUNC)
kit_dont_use
set block [ord::get_db_block]

scan_swap
set_routing_layers -signal $signal_layers -clock $clock_layers

# port register regions
# The L1 response registers sit in the band south of the staging buffer, along their pins, and
# the shared-memory write registers in the strip west of it. The wire from pin to flop is then
# short, and any hold buffers on an input land at its flop.
proc port_region {name cells x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set area 0.0
  foreach inst $cells {
    $region addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  utl::info FLW 44 [format "%s: %d registers, %.0f%% of (%.1f, %.1f) to (%.1f, %.1f) um" $name \
    [llength $cells] [expr {100.0 * $area / (($x2 - $x1) * ($y2 - $y1))}] $x1 $y1 $x2 $y2]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# registers within a few cells of a port, through its logic cone
proc port_registers {patterns direction depth} {
  set block [ord::get_db_block]
  set nets {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend nets [$bterm getNet]
      }
    }
  }
  set found {}
  for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {$direction eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          dict set found [$inst getName] $inst
          continue
        }
        if {[[$inst getMaster] isBlock]} continue
        foreach other [$inst getITerms] {
          set far [$other getNet]
          if {$far eq "NULL" || [$far getSigType] ne "SIGNAL"} continue
          if {$direction eq "in" ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend next $far
          }
        }
      }
    }
    set nets $next
  }
  return [dict values $found]
}

proc property {name} {
  return [[odb::dbStringProperty_find [ord::get_db_block] gcu_$name] getValue]
}

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set lanes {}
foreach inst [$block getInsts] {
  if {[string match u_stage_buf* [$inst getName]] && [[$inst getMaster] isBlock]} {
    lappend lanes [$inst getBBox]
  }
}
set lane_bottom [expr {[tcl::mathfunc::min {*}[lmap box $lanes {$box yMin}]] / double($dbu)}]
set lane_top [expr {[tcl::mathfunc::max {*}[lmap box $lanes {$box yMax}]] / double($dbu)}]
set lane_west [expr {[tcl::mathfunc::min {*}[lmap box $lanes {$box xMin}]] / double($dbu)}]

set response_registers [port_registers {l1_rsp_data*} in 3]
set response_east [expr {$core_left + 0.75 * [property base_core_width_um]}]
port_region l1_response $response_registers $core_left $core_bottom $response_east \
  [expr {$lane_bottom - 1.08}]

set write_registers [port_registers {smem_wr_data* smem_wr_be*} out 3]
port_region smem_write $write_registers $core_left $lane_bottom [expr {$lane_west - 0.54}] $lane_top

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
