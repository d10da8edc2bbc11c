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

# clock gates at the leaf level
# Each clock gate drives one leaf cluster and nothing below it adds a level. A gate's registers
# are split by a few rounds of k-means on their locations, into one group for each 12 registers
# and into more groups while a group's box measures over 40 um in half-perimeter, and a group's
# size has no bound. Each group that holds registers gets a copy of the gate, placed at its centre
# and sized for its load. The spread limit is there because an 8-register gate whose registers lay
# 60 um apart missed the clock slew limit after routing (signoff-s5). The gates are LVT and the
# rest of the tree SLVT: the whole tree in LVT arrived about 50 ps later, and LVT leaf buffers
# spread the leaves' arrivals so that the strip needed twice the balance buffers (cts-s5). On the
# clock tree stage of commit 15ca444, gates in LVT took the clock network from 9.28 to 8.15 mW at
# TT on the workload, with the latest register clock 2 ps later (cts-vt, estimated parasitics).
set leaf_size 12
set leaf_span [expr {40 * [$block getDbUnitsPerMicron]}]
proc gate_master {sinks} {
  if {$sinks <= 8} {
    return ICGx2_ASAP7_75t_L
  } elseif {$sinks <= 16} {
    return ICGx3_ASAP7_75t_L
  }
  return ICGx4_ASAP7_75t_L
}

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

proc widest_span {groups} {
  set widest 0
  foreach group $groups {
    if {![llength $group]} continue
    set xs [lsort -integer [lmap point $group {lindex $point 0}]]
    set ys [lsort -integer [lmap point $group {lindex $point 1}]]
    set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    set widest [expr {max($widest, $span)}]
  }
  return $widest
}

set clones 0
set gates {}
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]]} {
    lappend gates $gate
  }
}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set points {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $x $y $iterm]
    }
  }
  set count [expr {max(1, ([llength $points] + $leaf_size - 1) / $leaf_size)}]
  lassign [cluster_centres $points $count] centres groups
  while {$count < [llength $points] && [widest_span $groups] > $leaf_span} {
    incr count
    lassign [cluster_centres $points $count] centres groups
  }
  set kept {}
  foreach centre $centres group $groups {
    if {[llength $group]} {
      lappend kept $centre $group
    }
  }
  set centres [lmap {centre group} $kept {set centre}]
  set groups [lmap {centre group} $kept {set group}]
  set count [llength $groups]
  if {$count <= 1} {
    $gate swapMaster [[ord::get_db] findMaster [gate_master [llength $points]]]
    continue
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $centres $i] cx cy
    set master [[ord::get_db] findMaster [gate_master [llength [lindex $groups $i]]]]
    if {$i == 0} {
      $gate swapMaster $master
      $gate setLocation [expr {int($cx)}] [expr {int($cy)}]
      continue
    }
    set copy [odb::dbInst_create $block $master "[$gate getName]_copy$i"]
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
}
global_connect
detailed_placement
utl::info FLW 56 "$clones clock gate copies"

# trunk
# The clock enters at the north end of the east edge, and most registers lie in the south-west.
# A strong buffer at the pin drives the trunk south along the east band and then west to the
# root at the centroid of the registers, with one more buffer for every 200 um. The wide rule
# keeps its wire delay low, and each buffer on the way would add about 40 ps. The tree is built
# from the root only.
set trunk_step 200.0
set dbu [$block getDbUnitsPerMicron]
set sx 0.0
set sy 0.0
set flops 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    incr flops
  }
}
set root_x [expr {$sx / $flops / $dbu}]
set root_y [expr {$sy / $flops / $dbu}]
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
set entry_x [expr {[$pin_box xMin] / double($dbu) - 3.0}]
set entry_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set corner_y $root_y
set path_length [expr {($entry_y - $corner_y) + ($entry_x - $root_x)}]
set stages [expr {max(1, int(ceil($path_length / $trunk_step)))}]
set step [expr {$path_length / $stages}]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set feed [port_net clk]
set trunk {}
for {set i 0} {$i < $stages} {incr i} {
  set along [expr {$i == 0 ? 0.0 : $i * $step}]
  if {$i == $stages - 1} {
    set along $path_length
  }
  if {$along <= $entry_y - $corner_y} {
    set x $entry_x
    set y [expr {$entry_y - $along}]
  } else {
    set x [expr {$entry_x - ($along - ($entry_y - $corner_y))}]
    set y $corner_y
  }
  set buffer [odb::dbInst_create $block $trunk_master "clkbuf_trunk_$i"]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block "clknet_trunk_$i"]
  $out setSigType CLOCK
  if {$i == 0} {
    foreach iterm [$feed getITerms] {
      $iterm disconnect
      $iterm connect $out
    }
  } else {
    foreach iterm [$feed getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $out
      }
    }
  }
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $out
  lappend trunk $feed
  set feed $out
}
set root_net $feed
utl::info FLW 54 [format "trunk of %d buffer stages from (%.1f, %.1f) to the root at (%.1f, %.1f) um, centroid of %d registers" \
  $stages $entry_x $entry_y $root_x $root_y $flops]
detailed_placement

# tree below the root
# Only the root net is built. The clock gates are sinks of it like the registers, and their
# leaf nets need no buffers. Leaves of 32 sinks within 30 um, and buffers no closer than 100 um
# on the branches, gave the fewest levels. The tree builder's dummy loads are left out: in
# release 1.0 they were 128 cells that toggled in every cycle and drove nothing, 1.33 mW with
# their input pins (runs/power-1.rst). Without them the leaves came closer together, and the leaf
# balance below added 417 delay buffers where it had added 813 (cts-e3).
clock_tree_synthesis -clk_nets [$root_net getName] \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -distance_between_buffers 100 -sink_clustering_enable -sink_clustering_size 32 \
  -sink_clustering_max_diameter 30 -apply_ndr none -repair_clock_nets -no_insertion_delay \
  -dont_use_dummy_load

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
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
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
      set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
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

# Leaves that arrive more than $window ahead of the target need delay, one buffer for each $step of
# the difference. The target is the 99th percentile of the leaf arrivals rather than the latest, so
# that one slow leaf cannot pull the whole tree late. The delay is put as high in the tree as it
# serves every leaf below: a clock cell whose leaves all need at least N buffers gets N in front of
# its clock input, and the cells below it only what their own leaves need beyond that. In release
# 1.0 every early leaf driver had a chain of its own, 813 buffers and 2.50 mW (runs/power-1.rst).
proc delay_chain {input count master} {
  set block [ord::get_db_block]
  lassign [[$input getInst] getLocation] x y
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
  }
}

# clock cells (buffers and gates) below a net, by the net's name
proc clock_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} continue
    if {![drives_something $inst]} continue
    lappend children $inst
  }
  return $children
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the fewest buffers that every leaf below a net needs
proc leaf_need {net} {
  set name [$net getName]
  if {[dict exists $::leaf_count $name]} {
    set need [dict get $::leaf_count $name]
  } else {
    set need 1000
  }
  foreach child [clock_children $net] {
    set below [output_net $child]
    if {$below eq "NULL"} continue
    set need [expr {min($need, [leaf_need $below])}]
    dict set ::cell_need [$child getName] [leaf_need_of $below]
  }
  dict set ::net_need $name $need
  return $need
}
proc leaf_need_of {net} {
  return [dict get $::net_need [$net getName]]
}

proc place_delay {net given master} {
  foreach child [clock_children $net] {
    set below [output_net $child]
    if {$below eq "NULL"} continue
    set need [leaf_need_of $below]
    if {$need >= 1000} continue
    set extra [expr {$need - $given}]
    if {$extra >= 1} {
      delay_chain [clock_input $child] $extra $master
      incr ::balance_chains
    }
    place_delay $below [expr {max($given, $need)}] $master
  }
}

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
  set ::leaf_count {}
  set ::net_need {}
  set ::cell_need {}
  set ::balance_chains 0
  set wanted 0
  foreach entry $arrivals {
    lassign $entry net arrival
    set count [expr {min(10, int(($target - $window / 2.0 - $arrival) / $step))}]
    if {$target - $arrival <= $window || $count < 1} {
      set count 0
    }
    incr wanted $count
    dict set ::leaf_count [$net getName] $count
  }
  set root [port_net clk]
  leaf_need $root
  set before $::balance_buffers
  place_delay $root 0 $master
  utl::info FLW 58 [format "leaves from %.1f to %.1f ps, target %.1f ps, %d delay buffers added in %d chains (%d one chain a leaf)" \
    [lindex $arrivals 0 1] [lindex $arrivals end 1] $target [expr {$::balance_buffers - $before}] $::balance_chains $wanted]
}

# Gates sized by their register count alone can be slow where the registers spread: in the strip's
# cts-s4, ICGx2 gates with 8 registers reached their registers 100 ps after their clock input, and
# these late leaves set the balance target, which every other leaf was delayed to. A gate whose
# worst register sees more than 60 ps of clock slew at SS takes the next size up until it meets
# that or is the strongest, as in the ECO stage.
proc gate_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}
proc size_gates_for_slew {limit} {
  estimate_parasitics -placement
  set sizes {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
  set upsized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set size [lsearch -exact $sizes [[$inst getMaster] getName]]
    if {$size < 0} continue
    set first $size
    while {$size < [llength $sizes] - 1 && [gate_slew $inst] > $limit} {
      incr size
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $size]]
    }
    if {$size > $first} {
      incr upsized
    }
  }
  utl::info FLW 64 "$upsized clock gates upsized for more than $limit ps of clock slew at their registers"
}

size_gates_for_slew 60.0
split_mixed_leaves
balance_leaves 40 20 BUFx4_ASAP7_75t_L
detailed_placement

# trunk rule
# The trunk nets get the first wide width of the kit's width table, five times the minimum, with
# the wide-wire spacing. Widths that are even multiples of the minimum break M4.W.3 to M7.W.3, as
# the first trunks at twice the width did. The port's own net keeps the default rule, since a wide
# wire at the pin broke the M5 rules there.
create_ndr -name clock_trunk -width {M4 0.12 M5 0.12 M6 0.16 M7 0.16} \
  -spacing {M4 0.072 M5 0.072 M6 0.072 M7 0.072}
foreach trunk_net [concat [lrange $trunk 1 end] [list $root_net]] {
  assign_ndr -ndr clock_trunk -net [$trunk_net getName]
}
odb::dbStringProperty_create $block gcu_clock_tap [$root_net getName]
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

# levels of the tree
# Level 0 is the port's net. Each clock buffer or gate is one level below the cell that drives
# it, and each register or register file one level below its leaf driver.
proc clock_levels {} {
  set levels {}
  set nets [list [list [port_net clk] 0]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net level
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} {
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        dict lappend levels [expr {$level + 1}] [list sink [get_property $pin arrival_max_rise]]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set pin [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
          dict lappend levels [expr {$level + 1}] [list cell [get_property $pin arrival_max_rise]]
          lappend nets [list [$output getNet] [expr {$level + 1}]]
        }
      }
    }
  }
  foreach level [lsort -integer [dict keys $levels]] {
    set cells {}
    set sinks {}
    foreach entry [dict get $levels $level] {
      lassign $entry kind arrival
      if {$kind eq "cell"} {
        lappend cells $arrival
      } else {
        lappend sinks $arrival
      }
    }
    set line "level $level:"
    if {[llength $cells]} {
      append line [format " %d cells, outputs at %.1f to %.1f ps;" [llength $cells] \
        [tcl::mathfunc::min {*}$cells] [tcl::mathfunc::max {*}$cells]]
    }
    if {[llength $sinks]} {
      append line [format " %d sinks at %.1f to %.1f ps" [llength $sinks] \
        [tcl::mathfunc::min {*}$sinks] [tcl::mathfunc::max {*}$sinks]]
    }
    utl::info FLW 61 $line
  }
}

# hold endpoints by class, before repair
# Endpoints are read pin by pin, and a path is traced only for a failing data pin, to find
# whether it starts at a port.
proc hold_classes {} {
  set counts [dict create scan_link 0 port_input 0 register_file 0 functional 0 port_output 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      set pins {D SI}
    } elseif {[string match fakeregfile* $master]} {
      set pins {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend pins [[$iterm getMTerm] getName]
        }
      }
    } else {
      continue
    }
    foreach name $pins {
      set pin [get_pins -quiet "[$inst getName]/$name"]
      if {$pin eq "" || [get_property $pin slack_min] >= 0} continue
      if {$name eq "SI"} {
        dict incr counts scan_link
      } elseif {[string match fakeregfile* $master]} {
        dict incr counts register_file
      } else {
        set path [find_timing_paths -to $pin -path_delay min -group_path_count 1]
        if {[get_property [get_property $path startpoint] is_port]} {
          dict incr counts port_input
        } else {
          dict incr counts functional
        }
      }
    }
  }
  foreach port [all_outputs] {
    if {[get_property $port slack_min] < 0} {
      dict incr counts port_output
    }
  }
  set line "hold endpoints by class:"
  dict for {class count} $counts {
    append line " $class $count"
  }
  utl::info FLW 62 $line
}

proc count_hold_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  return $count
}

clock_levels

repair_timing -setup -repair_tns 100 -setup_margin 5 -skip_pin_swap -skip_gate_cloning
report_corners "after setup repair"
hold_classes

# the kit's hold buffers give more delay for their area than the plain buffers
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 40 -skip_pin_swap -skip_gate_cloning
report_corners "after hold repair"
utl::info FLW 63 "[count_hold_buffers] hold buffers"
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_corners "placed clock tree"

write_reports cts
write_db $stage_dir/cts.odb
