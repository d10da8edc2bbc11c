source $::env(GCU_ROOT)/flow/kit.tcl
source $::env(GCU_ROOT)/flow/corners.tcl
source $::env(GCU_ROOT)/flow/scan_reorder.tcl
set_thread_count $::env(THREADS)
read_kit_corners $stage_dir/placed.odb
read_constraints $::env(SDC_FUNC)
kit_dont_use
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 to M7. The
# constraints source the platform's estimate, so this follows every reading of them.
set_wire_rc -clock -layer M5

# macro clock pins off the tree
# The tree builder would give the register files a macro tree of their own, clocked well ahead
# of the flops. Their clock pins are taken off the clock net here, and each register file gets a
# leaf buffer of its own once the register tree is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [regexp {clk$} [[$iterm getMTerm] getName]]} {
      dict lappend macro_clock_pins [$inst getName] $iterm
      $iterm disconnect
    }
  }
}
utl::info FLW 50 "clock pins of [dict size $macro_clock_pins] register files held off the tree"

# clock gate cloning
# A gate with hundreds of registers needs a deep tree of its own below it, which sets the insertion
# delay. Such a gate is copied, one copy for each group of about 32 registers, and each copy is
# placed at the centre of its group, found by a few rounds of k-means on the register locations.
proc cluster_centres {points count} {
  set sorted [lsort -real -index 1 [lsort -real -index 0 $points]]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    lappend centres [lrange [lindex $sorted [expr {$i * [llength $sorted] / $count}]] 0 1]
  }
  for {set round 0} {$round < 12} {incr round} {
    set groups [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance -1
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $centres $i] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    for {set i 0} {$i < $count} {incr i} {
      set group [lindex $groups $i]
      if {![llength $group]} continue
      set sx 0.0
      set sy 0.0
      foreach point $group {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
      }
      lset centres $i [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
  }
  return [list $centres $groups]
}

set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  set points {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $x $y $iterm]
    }
  }
  if {[llength $points] <= 64} continue
  set count [expr {([llength $points] + 31) / 32}]
  lassign [cluster_centres $points $count] centres groups
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $centres $i] cx cy
    if {$i == 0} {
      $gate setLocation [expr {int($cx)}] [expr {int($cy)}]
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$i"]
    $copy setLocation [expr {int($cx)}] [expr {int($cy)}]
    $copy setPlacementStatus PLACED
    foreach pin {ENA SE CLK} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_copy$i"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach point [lindex $groups $i] {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $net
    }
    incr clones
  }
  utl::info FLW 55 "[$gate getName]: [llength $points] registers split over $count gates"
}
global_connect
detailed_placement
utl::info FLW 56 "$clones clock gate copies"

# trunk and tree
# The clock enters at the north end of the east edge, far from the sinks in the south-west.
# The root buffer and the buffers every 60 um along the way to the top of the tree form the
# trunk. The builder's own balancing of gated branches added up to seven delay buffers at the top
# of the ungated tree and overshot by about 150 ps, so the leaves are balanced below instead.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -distance_between_buffers 60 -sink_clustering_enable -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 -macro_clustering_size 8 -macro_clustering_max_diameter 30 \
  -apply_ndr none -repair_clock_nets -no_insertion_delay

# ungated leaves: nets reached from clk through clock buffers alone that clock flops
set leaves {}
set nets [list [port_net clk]]
set seen {}
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|CLKBUF)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
      incr flops
    }
  }
  if {$flops} {
    lappend leaves $net
  }
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 51 "clock net [$net getName] has no driver"
}

proc driver_location {net} {
  return [[[driver_iterm $net] getInst] getLocation]
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# register-file leaves
# Each register file's leaf buffer is fed from the same net as the nearest ungated leaf buffer and
# placed at the clock pins, so the macro is clocked at the level of its neighbouring flops. Its two
# clock pins load it with 50 fF, so it is a strong buffer.
set regfile_leaves 0
foreach {name pins} $macro_clock_pins {
  set px 0
  set py 0
  foreach iterm $pins {
    lassign [pin_location $iterm] x y
    set px [expr {$px + $x / [llength $pins]}]
    set py [expr {$py + $y / [llength $pins]}]
  }
  set best ""
  set best_distance 0
  foreach net $leaves {
    lassign [driver_location $net] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 52 "no ungated clock leaf found"
  }
  set sibling [driver_iterm $best]
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set input [[[$sibling getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block $master "clkbuf_regfile_[incr regfile_leaves]"]
  $buffer setLocation [expr {int($px)}] [expr {int($py)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set leaf [odb::dbNet_create $block "clknet_regfile_$regfile_leaves"]
  $leaf setSigType CLOCK
  [$buffer findITerm Y] connect $leaf
  foreach iterm $pins {
    $iterm connect $leaf
  }
  utl::info FLW 53 [format "%s clocked by %s (%s), a sibling of %s" $name [$buffer getName] [$master getName] \
    [[$sibling getInst] getName]]
}
global_connect

# leaf balancing
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_wire_rc -clock -layer M5
set balance_buffers 0
# clock leaves: nets whose loads are all flops or register files, apart from the tree builder's
# dummy loads, whose outputs are left open
proc drives_something {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc clock_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks 0
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} {
        incr sinks
      } elseif {[drives_something [$iterm getInst]]} {
        incr others
      }
    }
    if {$sinks && !$others} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc leaf_arrival {net} {
  set latest 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival > $latest} {
        set latest $arrival
      }
    }
  }
  return $latest
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  utl::error FLW 57 "no clock input on [$inst getName]"
}

# The tree builder hangs some flops on the nets that feed clock gates, where they arrive about
# 150 ps ahead of the gated flops. Each such net gets a buffer of its own for its flops, which
# then form a leaf that can be balanced.
proc split_mixed_leaves {} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set flops {}
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} {
        lappend flops $iterm
      } elseif {[drives_something [$iterm getInst]]} {
        incr others
      }
    }
    if {![llength $flops] || !$others} continue
    set driver [[driver_iterm $net] getInst]
    set master [$driver getMaster]
    if {![string match BUF* [$master getName]]} {
      set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
    }
    set buffer [odb::dbInst_create $block $master "clkbuf_split_[incr split]"]
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block "clknet_split_$split"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    foreach iterm $flops {
      $iterm disconnect
      $iterm connect $leaf
    }
  }
  utl::info FLW 59 "$split clock nets that feed both gates and flops split"
}

# Leaves that arrive more than $window ahead of the target get delay buffers in front of their
# driver, one for each $step of the difference. The target is the 99th percentile of the leaf
# arrivals rather than the latest, so that one slow leaf cannot pull the whole tree late.
proc balance_leaves {window step master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  estimate_parasitics -placement
  set arrivals {}
  foreach net [clock_leaves] {
    lappend arrivals [list $net [leaf_arrival $net]]
  }
  set arrivals [lsort -real -index 1 $arrivals]
  set target [lindex $arrivals [expr {int(0.99 * ([llength $arrivals] - 1))}] 1]
  set added 0
  foreach entry $arrivals {
    lassign $entry net arrival
    set count [expr {min(10, int(($target - $window / 2.0 - $arrival) / $step))}]
    if {$target - $arrival <= $window || $count < 1} continue
    set driver [[driver_iterm $net] getInst]
    set input [clock_input $driver]
    lassign [$driver getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      set buffer [odb::dbInst_create $block $master "clkbuf_balance_[incr ::balance_buffers]"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set feed [$input getNet]
      set fed [odb::dbNet_create $block "clknet_balance_$::balance_buffers"]
      $fed setSigType CLOCK
      $input disconnect
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $fed
      $input connect $fed
      incr added
    }
  }
  utl::info FLW 58 [format "leaves from %.1f to %.1f ps, target %.1f ps, %d delay buffers added" \
    [lindex $arrivals 0 1] [lindex $arrivals end 1] $target $added]
}

split_mixed_leaves
balance_leaves 40 20 BUFx4_ASAP7_75t_L
detailed_placement

# trunk rule
# From the port, each net with a single clock buffer as its load belongs to the trunk; the first
# net that branches is the tap. The trunk gets twice the width and twice the spacing.
create_ndr -name clock_trunk -width {M4 0.048 M5 0.048 M6 0.064 M7 0.064} \
  -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set net [port_net clk]
set trunk {}
while {1} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    break
  }
  set inst [[lindex $loads 0] getInst]
  if {![regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} {
    break
  }
  lappend trunk $net
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal]} {
      set net [$output getNet]
    }
  }
}
foreach trunk_net $trunk {
  assign_ndr -ndr clock_trunk -net [$trunk_net getName]
}
lassign [driver_location $net] tap_x tap_y
utl::info FLW 54 [format "trunk of %d nets, tap net %s driven at (%.1f, %.1f) um" [llength $trunk] \
  [$net getName] [expr {$tap_x / 1000.0}] [expr {$tap_y / 1000.0}]]
odb::dbStringProperty_create $block gcu_clock_tap [$net getName]
detailed_placement

scan_reorder 32

# timing after the tree
# The port budgets follow the tree, so the constraints are read again with propagated clocks.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_wire_rc -clock -layer M5
free_scan_enable
estimate_parasitics -placement
report_corners "after the tree"
report_clock_skew -digits 1
report_clock_latency -digits 1

repair_timing -setup -repair_tns 100 -setup_margin 5 -skip_pin_swap -skip_gate_cloning
report_corners "after setup repair"
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 40 -skip_pin_swap -skip_gate_cloning
report_corners "after hold repair"
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_corners "placed clock tree"

write_reports cts
write_db $stage_dir/cts.odb
