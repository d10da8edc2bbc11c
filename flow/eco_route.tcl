source $::env(GCU_ROOT)/flow/kit.tcl
source $::env(GCU_ROOT)/flow/corners.tcl
set_thread_count $::env(THREADS)
read_kit_corners $stage_dir/routed.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
free_scan_enable
kit_dont_use
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.25
read_spef -corner slow $stage_dir/routed.spef
read_spef -corner fast $stage_dir/routed.spef

proc report_corner_slack {step} {
  foreach corner {slow fast} {
    utl::info FLW 93 [format "%s, %s corner: setup WNS %.1f ps, hold WNS %.1f ps" $step $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Repair on a routed database takes each net's global route from its detailed wires, and
# repair_design stopped on a net whose wires it could not follow (RSZ-0074). The nets over their
# slew, load or fanout limits are the ones repair_design rebuilds, so they lose their wires first
# and are routed globally.
proc electrical_violations {} {
  set block [ord::get_db_block]
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set report [utl::redirectStringEnd]
  set nets {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> pin]} continue
    if {[regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
      if {$inst eq "NULL"} {
        set inst [$block findInst $inst_name]
      }
      if {$inst eq "NULL"} {
        utl::error FLW 94 "no instance for the pin $pin"
      }
      set net [[$inst findITerm $term_name] getNet]
    } else {
      set net [[$block findBTerm $pin] getNet]
    }
    dict set nets [$net getName] $net
  }
  return [dict values $nets]
}

report_corner_slack "routed"

# cells and connections before the repair
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set connections {}
foreach net [$block getNets] {
  dict set connections [$net getName] [net_pins $net]
}

# The clock port's own net is routed at the default width (see drt.tcl); a database routed before
# that rule was dropped gets the net routed again here.
set clock_port_net [[$block findBTerm clk] getNet]
set touched {}
if {[$clock_port_net getNonDefaultRule] ne "NULL"} {
  $clock_port_net setNonDefaultRule NULL
  dict set touched [$clock_port_net getName] $clock_port_net
}

# repair on extracted parasitics
remove_fillers

# Clock gates whose registers lie far apart drive them with a slow edge, since the tree
# stage sized each gate by its register count alone. A gate whose worst clock pin sees more
# than 72 ps at SS (about 51 ps at TT, against the 60 ps limit) becomes the strongest gate.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set upsized 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getMaster] eq $gate_master} continue
  set worst 0.0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  if {$worst > 72.0} {
    $inst swapMaster $gate_master
    incr upsized
  }
}
utl::info FLW 96 "$upsized clock gates upsized for the slew at their registers"

# The scan enable tree is kept out of the repair. repair_design gives its new nets no wire load
# (EST-0027), and it buffered a 216 um leaf net of the tree at its driver, which left 450 ps at
# the clock gates' test enables once the net was routed (runs/eco-2.rst).
set scan_nets {}
set pending [list [port_net scan_en]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $scan_nets [$net getName]]} continue
  dict set scan_nets [$net getName] $net
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
utl::info FLW 88 "[dict size $scan_nets] scan enable nets kept out of the repair"

set violations {}
foreach net [electrical_violations] {
  if {![$net isDoNotTouch]} {
    lappend violations $net
  }
}
foreach net $violations {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set touched [$net getName] $net
}
utl::info FLW 95 "[llength $violations] nets over their electrical limits lose their wires"
global_route -congestion_iterations 100
global_route -start_incremental
repair_timing -setup -repair_tns 100 -setup_margin 10 -skip_pin_swap -skip_gate_cloning
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 5 -skip_pin_swap -skip_gate_cloning
repair_design
foreach net [dict values $scan_nets] {
  $net setDoNotTouch 0
}
report_corners "after the repair, on the routed parasitics"

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $cells $name] 2] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The router keeps the wires of every net it is not told about, so each net on a new, moved or
# resized cell, and each net whose pins changed, loses its wires and is routed again.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] &&
      [dict get $cells $name] eq [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set rerouted 0
foreach net [dict values $touched] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
utl::info FLW 90 "$rerouted nets routed again"
global_route -end_incremental -congestion_report_file eco_congestion.rpt

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [llength [net_pins $net]] > 1} {
    incr unrouted
  }
}
utl::info FLW 91 "$unrouted nets without wires before detailed routing"

place_fill
write_db $stage_dir/eco_placed.odb
# The router can stop on a pin that has lost its access points next to a moved or resized cell
# (DRT-1231), often on a net that was not touched. That net loses its wires too, and the route
# starts again.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc eco_violations.rpt -or_seed 1 -verbose 1} message]} break
  # the error names only its number, and the pin stands in the session's log
  set pin_name ""
  if {[file exists eco_route.log]} {
    set log [open eco_route.log]
    foreach {line name} [regexp -all -inline {Pin (\S+) does not have access point} [read $log]] {
      set pin_name $name
    }
    close $log
  }
  if {$attempt >= 4 || ![string match *DRT-1231* $message] || $pin_name eq ""} {
    utl::error FLW 97 "the ECO route stopped: $message"
  }
  set split [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 98 "the ECO route stopped on $pin_name, which names no instance"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  utl::warn FLW 99 "route attempt $attempt stopped at $pin_name, net [$net getName] routed again"
}
check_antennas -report_file eco_antennas.rpt
write_db $stage_dir/eco.odb

# extracted parasitics; the extraction reorders the wires, so it comes after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/eco.spef
read_spef -corner slow $stage_dir/eco.spef
read_spef -corner fast $stage_dir/eco.spef
report_corners "after the ECO"
report_corner_slack "after the ECO"
write_reports eco

set report [open eco_violations.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
if {$markers} {
  utl::error FLW 92 "the ECO route left $markers markers (eco_violations.rpt)"
}
