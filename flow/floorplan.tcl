source $::env(GCU_ROOT)/flow/kit.tcl
read_kit
read_verilog $build_dir/synth/gcu.v
link_design gcu
read_constraints $::env(SDC_FUNC)
check_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# design area, each flop counted at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFF([HL])QN(x\d)_} [$master getName] {SDF\1\2_} twin]} {
    set master [$db findMaster $twin]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# Expected routed area, for the record only. Clock tree, hold and timing repair grew the cell
# area by this factor from synthesis (with scan flops) to global route in grt-2.
set routed_growth 1.079
set design_area [expr {$cell_area * $routed_growth + $macro_area}]

# Fixed outline. The SM top places the block by its abstract, so a new netlist or tool must
# never move it. The figures are those that the routed area gave at 49% and 54%, and the
# utilization check on the final database judges the fit.
set core_height 215.730
set base_width 143.964
set strip_width 130.518
set utilization(base) 0.49
set utilization(strip) 0.54
set site_width 0.054
set row_height 0.270
set margin 1.080
if {![info exists utilization($variant)]} {
  utl::error FLW 10 "unknown variant $variant"
}

proc snap_down {value step} {
  return [format %.3f [expr {floor($value / $step + 1e-6) * $step}]]
}

proc micron {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# macros by master and unit
proc find_macros {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 11 "expected $count $master under $pattern, found [llength $found]"
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

set descriptor_queue [find_macros fakeregfile_32x46 {^u_desc_queue\M} 2]
set index_buffer [find_macros fakeregfile_64x64 {^u_index_fetch\M} 1]
set tracker [find_macros fakeregfile_128x64 {^u_tracker\M} 2]
set staging_lanes [find_macros fakeregfile_128x64 {^u_stage_buf\M} 8]

set macro_halo 0.540
set stack_gap 1.080
set south_band 10.260
set staging_channel 20.034
set west_strip 4.320
set tracker_channel 10.044
set pin_channel 3.0
set east_band 0.12

# The register files' pins lie on M4 at multiples of 48 nm from the macro's origin, and M4's
# tracks at multiples of 48 nm from the die's origin (plus 12 nm, the pins' half width). A macro
# placed on the row grid alone had every pin between two tracks, and the detailed router could
# not reach some of them (DRT-0255), so the origin also goes onto the 48 nm grid.
set m4_pitch 0.048

proc put_macro {inst x y orient} {
  global margin row_height site_width m4_pitch
  set x [snap_down [expr {$margin + $x}] $site_width]
  set y [snap_down [snap_down [expr {$margin + $y}] $row_height] $m4_pitch]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation [micron $x] [micron $y]
  $inst setPlacementStatus FIRM
}

proc macro_width {inst} {
  global dbu
  return [expr {[[$inst getMaster] getWidth] / double($dbu)}]
}

proc macro_height {inst} {
  global dbu
  return [expr {[[$inst getMaster] getHeight] / double($dbu)}]
}

set core_width [expr {$variant eq "base" ? $base_width : $strip_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Macro plan, in core coordinates of the base outline. A strip along the west edge holds the
# shared-memory write registers beside their pins. The staging buffer stands in two columns
# of four with its pins facing the channel between them, lanes in order from the south, even
# lanes in the west column. The tracker banks face west to the decode stage in that channel.
set lane_width [macro_width [lindex $staging_lanes 0]]
set lane_height [macro_height [lindex $staging_lanes 0]]
set east_column [expr {$west_strip + $lane_width + $staging_channel}]
foreach inst $staging_lanes lane {0 1 2 3 4 5 6 7} {
  set y [expr {$south_band + ($lane / 2) * ($lane_height + $stack_gap)}]
  if {$lane % 2 == 0} {
    put_macro $inst $west_strip $y MY
  } else {
    put_macro $inst $east_column $y R0
  }
}
set tracker_x [expr {$east_column + $lane_width + $tracker_channel}]
foreach inst $tracker bank {0 1} {
  set y [expr {$south_band + $bank * ([macro_height $inst] + $stack_gap)}]
  put_macro $inst $tracker_x $y R0
}
set inst [lindex $index_buffer 0]
put_macro $inst 0 [expr {$core_height - [macro_height $inst]}] MY
set x [expr {0.42 * $base_width}]
foreach inst $descriptor_queue {
  put_macro $inst $x [expr {$core_height - [macro_height $inst]}] R0
  set x [expr {$x + [macro_width $inst] + 8.0}]
}

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set east_limit [expr {$core_left + (1.0 - $east_band) * $base_width}]

# macros legal: inside the core, on the grid, R0 or MY, apart, and clear of the east band
set placed {}
foreach inst [concat $staging_lanes $tracker $index_buffer $descriptor_queue] {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY}} {
    utl::error FLW 12 "$name is [$inst getOrient]; its pins must face east or west"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 13 "$name lies outside the core"
  }
  if {[$box xMax] > [micron $east_limit]} {
    utl::error FLW 14 "$name reaches into the east band"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 15 "$name overlaps [$other getName]"
    }
  }
  lappend placed $inst
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# Placement blockages. Other macros' pin edges keep a soft channel clear of logic. The staging
# channel holds the return path's registers, so it only gets a density cap.
proc pin_edge_blockage {inst} {
  global pin_channel dbu
  set box [$inst getBBox]
  set depth [micron $pin_channel]
  if {[$inst getOrient] eq "R0"} {
    set x1 [expr {[$box xMin] - $depth}]
    set x2 [$box xMin]
  } else {
    set x1 [$box xMax]
    set x2 [expr {[$box xMax] + $depth}]
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
}

foreach inst [concat $tracker $index_buffer $descriptor_queue] {
  pin_edge_blockage $inst
}
set west_top [[lindex $staging_lanes end-1] getBBox]
set east_bottom [[lindex $staging_lanes 1] getBBox]
set channel [odb::dbBlockage_create $block [$west_top xMax] [$east_bottom yMin] [$east_bottom xMin] [$west_top yMax]]
set channel_cap 60
$channel setMaxDensity $channel_cap

# Pins. Each group is spread evenly over a stretch of its edge, bus bits in ascending order,
# alternating between two layers to halve the density on each.
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    set glob [string map {[ \\[ ] \\]} $pattern]
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $glob $name]} {
        set index 0
        regexp {\[(\d+)\]$} $name -> index
        lappend matched [list $index $name]
      }
    }
    if {![llength $matched]} {
      utl::error FLW 16 "no port matches $pattern"
    }
    foreach entry [lsort -integer -index 0 $matched] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

set track_offset(M4) 0.012
set track_pitch(M4) 0.048
set track_offset(M5) 0.012
set track_pitch(M5) 0.048
set track_offset(M6) 0.016
set track_pitch(M6) 0.064
set track_offset(M7) 0.016
set track_pitch(M7) 0.064

proc on_track {value layer} {
  global track_offset track_pitch
  set steps [expr {round(($value - $track_offset($layer)) / $track_pitch($layer))}]
  return [format %.3f [expr {$track_offset($layer) + $steps * $track_pitch($layer)}]]
}

# Pins are drawn directly on their tracks, so the strip reproduces the base revision's
# coordinates exactly; the pin placer snaps the same request to neighbouring tracks.
set pin_width(M4) 0.024
set pin_width(M5) 0.024
set pin_width(M6) 0.032
set pin_width(M7) 0.032
set pin_depth(M4) 0.084
set pin_depth(M5) 0.084
set pin_depth(M6) 0.070
set pin_depth(M7) 0.070

proc place_pins {names edge from to layers} {
  global die_width die_height pin_width pin_depth
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set i 0
  foreach name $names {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    set along [on_track [expr {$from + ($i + 0.5) * $step}] $layer]
    set half [expr {$pin_width($layer) / 2.0}]
    set depth $pin_depth($layer)
    switch $edge {
      west { set box [list 0 [expr {$along - $half}] $depth [expr {$along + $half}]] }
      east { set box [list [expr {$die_width - $depth}] [expr {$along - $half}] $die_width [expr {$along + $half}]] }
      south { set box [list [expr {$along - $half}] 0 [expr {$along + $half}] $depth] }
      north { set box [list [expr {$along - $half}] [expr {$die_height - $depth}] [expr {$along + $half}] $die_height] }
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 20 "no port $name"
    }
    foreach old [$bterm getBPins] {
      odb::dbBPin_destroy $old
    }
    set bpin [odb::dbBPin_create $bterm]
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $bpin [$tech findLayer $layer] [micron $x1] [micron $y1] [micron $x2] [micron $y2]
    $bpin setPlacementStatus FIRM
    incr i
  }
}

set west_layers {M4 M6}
set vertical_layers {M5 M7}
proc core_x {fraction} {
  global core_left base_width
  return [expr {$core_left + $fraction * $base_width}]
}

# west edge: write data beside its lane row, index read at the north end
set lane_height [macro_height [lindex $staging_lanes 0]]
for {set row 0} {$row < 4} {incr row} {
  set box [[lindex $staging_lanes [expr {2 * $row}]] getBBox]
  set names {}
  foreach lane [list [expr {2 * $row}] [expr {2 * $row + 1}]] {
    for {set bit [expr {64 * $lane}]} {$bit < 64 * $lane + 64} {incr bit} {
      lappend names "smem_wr_data\[$bit\]"
    }
    for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
      lappend names "smem_wr_be\[$bit\]"
    }
  }
  place_pins $names west [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $west_layers
}
set staging_top [expr {[$west_top yMax] / double($dbu)}]
set write_control [ports {smem_wr_valid smem_wr_ready smem_wr_addr[*]}]
place_pins $write_control west $staging_top [expr {$staging_top + 4.0}] $west_layers
set index_read [ports {smem_rd_req_valid smem_rd_req_ready smem_rd_req_addr[*] smem_rd_rsp_valid smem_rd_rsp_data[*]}]
place_pins $index_read west [expr {$staging_top + 4.0}] [expr {$core_bottom + $core_height}] $west_layers

# south edge: L1 response from the west corner, then the L1 request
set response [ports {l1_rsp_data[*] l1_rsp_valid l1_rsp_tag[*] l1_rsp_half l1_rsp_err l1_rsp_ready}]
place_pins $response south [core_x 0.0] [core_x 0.75] $vertical_layers
set request [ports {l1_req_valid l1_req_ready l1_req_tag[*] l1_req_addr[*]}]
place_pins $request south [core_x 0.75] [core_x 0.88] $vertical_layers

# north edge: command link over the descriptor queue, scan to its east
set command [ports {cmd_valid cmd_credit cmd_data[*]}]
place_pins $command north [core_x 0.26] [core_x 0.62] $vertical_layers
set scan {scan_en}
for {set chain 0} {$chain < 32} {incr chain} {
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_pins [ports $scan] north [core_x 0.64] [core_x 0.88] $vertical_layers

# east edge: clock entry at the north end, barrier port below it
set top [expr {$core_bottom + $core_height}]
place_pins [ports {clk rst_n}] east [expr {$top - 2.0}] $top {M6 M4}
set barrier [ports {bar_valid bar_ready bar_err bar_addr[*] bar_bytes[*]}]
place_pins $barrier east [expr {$core_bottom + 0.45 * $core_height}] [expr {$core_bottom + 0.70 * $core_height}] {M4}

# every port placed, no north or south pin in the eastern tenth of the base edge
set tenth [micron [core_x 0.9]]
foreach bterm [$block getBTerms] {
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [$bpin getPlacementStatus] eq "NONE"} {
    utl::error FLW 17 "port [$bterm getName] has no place"
  }
  set box [$bpin getBBox]
  if {([$box yMin] == 0 || [$box yMax] == [micron $die_height]) && [$box xMax] > $tenth} {
    utl::error FLW 18 "port [$bterm getName] lies in the eastern tenth"
  }
}

source $::env(GCU_ROOT)/flow/pdn.tcl

# every supply pin on its net and on the grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 19 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# figures for the check and the records
set core_area [expr {$core_width * $core_height}]
set utilization_pct [expr {100.0 * ($design_area + $tap_area) / $core_area}]
foreach {key value} [list \
    variant $variant cell_area_um2 $cell_area macro_area_um2 $macro_area tap_area_um2 $tap_area \
    core_width_um $core_width core_height_um $core_height base_core_width_um $base_width \
    die_width_um $die_width die_height_um $die_height utilization_pct $utilization_pct \
    target_pct [expr {100 * $utilization($variant)}] east_band_um [expr {$east_band * $base_width}] \
    channel_cap_pct $channel_cap signal_layers $signal_layers supply_pin_layer $supply_pin_layer] {
  odb::dbStringProperty_create $block gcu_$key $value
}
puts [format "outline %s: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
  $variant $core_width $core_height $die_width $die_height $utilization_pct]
write_db $stage_dir/floorplan.odb
