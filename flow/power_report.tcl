source $::env(GCU_ROOT)/flow/kit.tcl
source $::env(GCU_ROOT)/flow/final_vt.tcl
set_thread_count $::env(THREADS)
set stage $::env(POWER_STAGE)
set report [open $::env(POWER_REPORT) w]

proc report_line {line} {
  puts $line
  puts $::report $line
}

proc fail {message} {
  report_line "FAIL power: $message"
  close $::report
  exit 1
}

proc mw {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}

# pins and ports on a net, the driver included; a pin without a net gives NULL
proc net_pins {net} {
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
}

# typical corner
source $platform/liberty_suppressions.tcl
foreach lib [final_cell_libraries TT] {
  read_liberty $lib
}
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_db $::env(POWER_DB)

# the clock stays ideal until the clock tree stage
set ::clock_tree_built [expr {$stage ni {floorplan place placed}}]
read_constraints $::env(SDC_FUNC)
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "read from $::env(POWER_SPEF)"
} else {
  if {$::clock_tree_built} {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# A driver without parasitics would be charged its pin loads alone. Drivers whose net has no
# load are left out, such as the outputs of the tree builder's dummy loads. Before the clock tree
# the clock nets are ideal and get no estimate, so they are only counted.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set missing {}
set ideal_nets 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
    set ideal [sta::is_ideal_clock $driver]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
    set ideal [expr {!$::clock_tree_built && $name in $clock_ports}]
  } else {
    lappend missing $name
    continue
  }
  if {[net_pins $net] <= 1} {
    continue
  }
  if {$ideal} {
    incr ideal_nets
  } else {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "[llength $missing] drivers have no parasitics, such as [lindex $missing 0]"
}

# workload activity
set activity {}
set file [open $::env(POWER_ACTIVITY)]
foreach line [split [string trim [read $file]] "\n"] {
  if {![regexp {^(\w+) (\S+)$} $line -> key value]} {
    fail "cannot read '$line' in $::env(POWER_ACTIVITY)"
  }
  dict set activity $key $value
}
close $file
foreach key {vcd scope from_ns to_ns} {
  if {![dict exists $activity $key]} {
    fail "$::env(POWER_ACTIVITY) gives no $key"
  }
}
read_vcd -scope [dict get $activity scope] [dict get $activity vcd]

utl::redirectStringBegin
report_activity_annotation
set annotation [utl::redirectStringEnd]
set origins {}
foreach line [split [string trim $annotation] "\n"] {
  if {![regexp {^(\w+)\s+(\d+)$} [string trim $line] -> origin count]} {
    fail "cannot read the activity annotation line '$line'"
  }
  dict set origins $origin $count
}
if {![dict exists $origins vcd]} {
  fail "the VCD gave no pin its activity"
}
set from_vcd [dict get $origins vcd]
set propagated [expr {[dict exists $origins unannotated] ? [dict get $origins unannotated] : 0}]

# The clock group takes every instance with an output on the clock network: buffers, inverters,
# delay cells and gates, and the dummy loads whose outputs drive nothing. Registers outside it are
# sequential, and the register files are kept apart.
set scene [sta::cmd_scene]
set registers {}
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
set groups {clock sequential combinational register_files}
foreach group $groups {
  dict set power $group {0 0.0 0.0 0.0 0.0}
}
set clock_gates 0
set dummy_loads 0
set flops_from_vcd 0
set flops 0
set physical 0
foreach inst [get_cells *] {
  set cell [get_property $inst liberty_cell]
  set master [get_property $inst ref_name]
  if {$cell eq "NULL" || $cell eq ""} {
    if {[llength [get_pins -quiet -of_objects $inst]]} {
      fail "[get_full_name $inst] ($master) has signal pins and no Liberty view"
    }
    incr physical
    continue
  }
  set outputs [get_pins -quiet -of_objects $inst -filter "direction==output"]
  set on_clock 0
  foreach pin $outputs {
    if {[sta::is_clock $pin]} {
      set on_clock 1
      break
    }
  }
  if {$master in $macro_masters} {
    set group register_files
  } elseif {$on_clock} {
    set group clock
    if {[string match ICG* $master]} {
      incr clock_gates
    } else {
      set loads 0
      foreach pin $outputs {
        incr loads [expr {[net_pins [get_nets -quiet -of_objects $pin]] > 1}]
      }
      if {!$loads} {
        incr dummy_loads
      }
    }
  } elseif {[dict exists $registers [get_full_name $inst]]} {
    set group sequential
    incr flops
    set annotated 1
    foreach pin $outputs {
      if {[lindex [get_property $pin activity] 2] ne "vcd"} {
        set annotated 0
      }
    }
    incr flops_from_vcd $annotated
  } else {
    set group combinational
  }
  set sums [lassign [dict get $power $group] count]
  set values {}
  foreach sum $sums value [sta::instance_power $inst $scene] {
    lappend values [expr {$sum + $value}]
  }
  dict set power $group [list [incr count] {*}$values]
}

# the groups must add up to the timer's own total
set design_total [lindex [sta::design_power $scene] 3]
set total 0.0
foreach group $groups {
  set total [expr {$total + [lindex [dict get $power $group] 4]}]
}
if {abs($total - $design_total) > 1e-4 * $design_total} {
  fail "the groups add up to [mw $total] mW, the design to [mw $design_total] mW"
}

report_line "stage $stage: $::env(POWER_DB) at TT, parasitics $parasitics"
if {$ideal_nets} {
  report_line "note: the clock is ideal, so its $ideal_nets nets carry no wire and the port's own net is in no group"
}
report_line [format "activity: %s from %s to %s ns, %d pins from the VCD, %d left to propagation" \
  [dict get $activity vcd] [dict get $activity from_ns] [dict get $activity to_ns] $from_vcd $propagated]
report_line [format "activity: %d of %d flop outputs from the VCD" $flops_from_vcd $flops]

# flops whose outputs the VCD missed take propagated activity, which is not the workload's
if {$flops == 0 || $flops_from_vcd < 0.9 * $flops} {
  fail "the VCD gave $flops_from_vcd of $flops flop outputs their activity, below 90%"
}

report_line "power in mW"
report_line [format "%-15s %7s %10s %10s %10s %10s" group cells internal switching leakage total]
foreach group $groups {
  lassign [dict get $power $group] count internal switching leakage group_total
  report_line [format "%-15s %7d %10s %10s %10s %10s" $group $count [mw $internal] [mw $switching] \
    [mw $leakage] [mw $group_total]]
}
report_line [format "%-15s %7d" "no Liberty view" $physical]

set outside 0.0
foreach group {clock sequential combinational} {
  set outside [expr {$outside + [lindex [dict get $power $group] 4]}]
}
report_line [format "POWER stage=%s clock=%s sequential=%s combinational=%s outside_register_files=%s" $stage \
  [mw [lindex [dict get $power clock] 4]] [mw [lindex [dict get $power sequential] 4]] \
  [mw [lindex [dict get $power combinational] 4]] [mw $outside]]
report_line [format "COUNTS stage=%s clock_gates=%d clock_buffers=%d dummy_loads=%d hold_buffers=%d flops=%d" \
  $stage $clock_gates [expr {[lindex [dict get $power clock] 0] - $clock_gates - $dummy_loads}] $dummy_loads \
  [llength [get_cells -quiet hold*]] $flops]
close $report
