source $::env(GCU_ROOT)/flow/kit.tcl
source $::env(GCU_ROOT)/flow/corners.tcl
set_thread_count $::env(THREADS)
# the database that this round repairs, with its extracted parasitics: routed (the detailed
# route's) in the first round, eco_1 (the first round's) in the second
set source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "routed"}]
read_kit_corners $stage_dir/$source.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
free_scan_enable
kit_dont_use
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.25
read_spef -corner slow $stage_dir/$source.spef
read_spef -corner fast $stage_dir/$source.spef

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

report_corner_slack $source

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

# The tree stage's clustering can leave a gate copy with no register (an empty group): in the base
# revision of eco-12, u_tracker.tag_group[14].u_gate_state.u_cell_copy1 drove nothing, cost clock
# power and left a clock net without wire, which the own clock check refused. Such a gate is
# removed, and the nets at its inputs are routed again.
set dead_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL" && [llength [$gated getITerms]] + [llength [$gated getBTerms]] > 1} continue
  utl::info FLW 120 "clock gate [$inst getName] drives nothing and is removed"
  odb::dbInst_destroy $inst
  if {$gated ne "NULL"} {
    odb::dbNet_destroy $gated
  }
  incr dead_gates
}
utl::info FLW 121 "$dead_gates clock gates that drive nothing removed"

# Clock gates whose registers lie far apart drive them with a slow edge, since the tree
# stage sized each gate by its register count alone. The limit is 60 ps at TT and the design's
# own margin 58 ps; signoff-2 read up to 87.6 ps there at the registers of ICGx2 gates whose 8
# registers spread over 20 by 39 um. A gate whose worst clock pin sees more than 60 ps at SS, the
# slower corner that this session loads, takes the next size up until it meets 60 ps or is the
# strongest. No gate is held below that size: each step makes its registers' clock earlier (in
# eco-6 a gate taken from ICGx3 to ICGx4 brought its earliest register 3.6 ps sooner), and the
# skew that this adds is taken back below by a delay in front of the gate.
proc gate_clock_pins {inst} {
  set pins {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}
proc gate_clock_slew {inst} {
  set worst 0.0
  foreach pin [gate_clock_pins $inst] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
#
# Every change to a gate moves its registers' clock, and only a later round can mend the hold that
# this moves once routed: in eco-12 the first round's 269 upsized and 80 copied gates left -44.3 ps
# of hold at FF, and in eco-s7 the second round's 19 changes left -11.5 ps. So the first round
# works to 60 ps, the second changes a gate only where its registers read over 71 ps at SS, which
# is the 58 ps margin at TT, and the third (from eco_2) changes no clock at all: neither gates nor
# the skew delays below.
set clock_changes [expr {$source ne "eco_2"}]
set gate_limit [expr {$source eq "routed" ? 60.0 : ($clock_changes ? 71.0 : 1e9)}]
set copy_limit [expr {$source eq "routed" ? 68.0 : ($clock_changes ? 71.0 : 1e9)}]
set gate_sizes {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set upsized 0
foreach inst [$block getInsts] {
  set size [lsearch -exact $gate_sizes [[$inst getMaster] getName]]
  if {$size < 0 || [gate_clock_slew $inst] <= $gate_limit} continue
  while {$size < [llength $gate_sizes] - 1} {
    incr size
    $inst swapMaster [[ord::get_db] findMaster [lindex $gate_sizes $size]]
    if {[gate_clock_slew $inst] <= $gate_limit} break
  }
  incr upsized
}
utl::info FLW 96 "$upsized clock gates upsized for more than $gate_limit ps of slew at their registers"

# A gate at the strongest size can still be too slow where its registers spread wide: in the
# strip's eco-s2, u_stage_buf.even_entry[5][6] read 60.06 ps at TT behind an ICGx5 whose 13
# registers spread over 25 by 33 um. The release runs read the clock pins' slew 1.23 times as high
# at SS as at TT, so a strongest gate is copied when its worst register reads over 68 ps at SS
# (55 ps at TT, under the 58 ps margin). The copy takes the half of the registers farther from the
# gate, along the wider side of their spread, and stands beside the gate. Placed at the centre of
# its registers, as in release 1.0, it took the gate's clock net along with it: in eco-12 the 80
# copies of the first round clocked their registers at up to 384 ps at SS, against 322 ps, and the
# second round's skew repair then added 5,836 delay buffers.
set strongest [lindex $gate_sizes end]
set copied 0
set ::far_copies [expr {$source eq "routed" ? 0 : 1000}]
if {$source eq "eco_2"} {
  set ::far_copies 2000
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $strongest} continue
  set slew [gate_clock_slew $inst]
  if {$slew <= $copy_limit} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  set box [$inst getBBox]
  set gate_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set gate_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set gate_position [expr {$axis == 1 ? $gate_x : $gate_y}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set low_distance [expr {abs($gate_position - [lindex $low 0 $axis])}]
  set high_distance [expr {abs([lindex $high end $axis] - $gate_position)}]
  set far [expr {$low_distance > $high_distance ? $low : $high}]

  # a gate copied in the first round may be copied again, so each copy is numbered
  set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy_far[incr ::far_copies]"]
  if {$copy eq "NULL"} {
    utl::error FLW 83 "no copy of the clock gate [$inst getName] could be made"
  }
  foreach term {CLK ENA SE} {
    [$copy findITerm $term] connect [[$inst findITerm $term] getNet]
  }
  set far_net [odb::dbNet_create $block "[$gated_net getName]_far$::far_copies"]
  $far_net setSigType CLOCK
  [$copy findITerm GCLK] connect $far_net
  set sx 0
  set sy 0
  foreach load $far {
    lassign $load iterm x y
    $iterm disconnect
    $iterm connect $far_net
    incr sx $x
    incr sy $y
  }
  $copy setLocation {*}[$inst getLocation]
  $copy setPlacementStatus PLACED
  utl::info FLW 76 [format "clock gate %s: %.1f ps at SS, %d of its %d registers moved to a copy" \
    [$inst getName] $slew [llength $far] [llength $loads]]
  incr copied
}
utl::info FLW 74 "$copied clock gates copied for the slew at their registers"

# Skew. The design's own margin is 76 ps at SS between the latest and the earliest register
# clock (the limit is 80), each taken midway between its early and late derated arrival. This
# session reads late arrivals, 1.05 times the delay without derate, where the midway value is 1.0 times
# it, so 75 ps here is 71.4 ps there. The sign-off extraction reads the skew up to 2.5 ps above
# this session's, so the target keeps 4.6 ps of the margin in hand. Every clock leaf driver, gate
# or buffer, whose earliest register arrives more than 75 ps before the latest gets delay buffers
# in front of its clock input, one at a time, while its latest register stays at least 2 ps before
# the latest of the block.
proc leaf_driver_pins {inst} {
  set pins {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} {
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}
proc pins_arrival_range {pins} {
  set earliest 1e9
  set latest -1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }
  return [list $earliest $latest]
}
set latest_clock 0.0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival > $latest_clock} {
    set latest_clock $arrival
  }
}
set earliest_allowed [expr {$latest_clock - 75.0}]
utl::info FLW 78 [format "latest register clock %.1f ps at SS, so no register before %.1f ps" \
  $latest_clock $earliest_allowed]
# A delay buffer loads the parent net less than the gate it stands for, so its siblings arrive
# earlier: the drivers are read again in up to four passes.
set skew_buffers 0
set skew_drivers 0
set skew_left 0
for {set pass 0} {$clock_changes && $pass < 4} {incr pass} {
set pass_buffers $skew_buffers
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICG|BUF|CLKBUF)} $master] || [string match clock_skew_delay* [$inst getName]]} continue
  set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
  if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} continue
  set pins [leaf_driver_pins $inst]
  if {![llength $pins]} continue
  lassign [pins_arrival_range $pins] earliest latest
  if {$earliest >= $earliest_allowed} continue
  incr skew_drivers
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set dbu [$block getDbUnitsPerMicron]
  for {set step 0} {$earliest < $earliest_allowed} {incr step} {
    if {$step == 6} {
      utl::warn FLW 81 [format "clock leaf of %s still at %.1f ps after six delay buffers" [$inst getName] $earliest]
      incr skew_left
      break
    }
    set net [$input getNet]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -net [get_nets [$net getName]] \
      -load_pins [list [get_pins "[$inst getName]/[[$input getMTerm] getName]"]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_skew_delay -net_name clock_skew_delayed
    [$input getNet] setSigType CLOCK
    incr skew_buffers
    lassign [pins_arrival_range $pins] earliest after
    if {$after > $latest_clock - 2.0} {
      utl::warn FLW 79 [format "clock leaf of %s: %.1f ps to %.1f ps after a delay buffer, past the latest" \
        [$inst getName] $earliest $after]
      incr skew_left
      break
    }
  }
}
utl::info FLW 82 "skew pass [expr {$pass + 1}]: [expr {$skew_buffers - $pass_buffers}] delay buffers"
if {$skew_buffers == $pass_buffers} break
}
utl::info FLW 80 "$skew_buffers delay buffers in front of $skew_drivers clock leaf drivers for the skew, $skew_left left over"
# A few dozen buffers are expected; hundreds mean that some registers are clocked far too late,
# which the repair cannot mend, so the stage stops.
if {$skew_buffers > 400} {
  utl::error FLW 84 "$skew_buffers delay buffers for the skew: the latest register clock, [format %.1f $latest_clock] ps at SS, is out of line"
}

# Scan enable leaves. The placement repair built the scan enable tree on estimated wires, and
# once routed, leaves of up to 117 clock gate and flop enables behind one BUFx24 reached 0.346 ns
# at FF against the 0.32 ns limit (signoff-2). A leaf whose slowest load is over 0.26 ns in this
# session has its loads split by location into groups of at most 24 pins within 30 um, each
# behind a BUFx4f at the group's centre; the leaf's driver then drives only those buffers.
proc load_groups {loads} {
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] == 1 || ([llength $loads] <= 24 && $width <= 30.0 && $height <= 30.0)} {
    return [list $loads]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]]] [load_groups [lrange $sorted $half end]]]
}

proc split_scan_enable_leaves {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  set pending [list [port_net scan_en]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set worst 0.0
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} continue
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
        continue
      }
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set worst [expr {max($worst, [get_property [get_pins $pin] slew_max])}]
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$inst getBBox] getCenter] x y
      }
      lappend loads [list $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    if {$worst > 260.0 && [llength $loads] > 1} {
      lappend leaves [list $net $loads $worst]
    }
  }
  set buffers 0
  foreach leaf $leaves {
    lassign $leaf net loads worst
    set groups [load_groups $loads]
    foreach group $groups {
      # pin objects one by one: a list of names quotes the escaped brackets again
      set pins {}
      set sx 0.0
      set sy 0.0
      foreach load $group {
        lappend pins [get_pins [lindex $load 0]]
        set sx [expr {$sx + [lindex $load 1]}]
        set sy [expr {$sy + [lindex $load 2]}]
      }
      set count [llength $group]
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets [$net getName]] \
        -load_pins $pins -location [list [expr {$sx / $count}] [expr {$sy / $count}]] \
        -buffer_name scan_enable_split -net_name scan_enable_leaf
      incr buffers
    }
    utl::info FLW 86 [format "scan enable leaf %s: %d loads, %.0f ps, split into %d groups" \
      [$net getName] [llength $loads] $worst [llength $groups]]
  }
  utl::info FLW 87 "[llength $leaves] scan enable leaves split by $buffers buffers"
}
split_scan_enable_leaves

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
# repair_design walks every net, and on a routed database it stopped on a net whose wires it
# could not follow (RSZ-0074 on _034081_ in the strip's second round of eco-6), although no net
# was over a limit. It runs only when one is; in every round that it completed, it changed nothing.
set over_limits 0
foreach net [electrical_violations] {
  if {![$net isDoNotTouch]} {
    incr over_limits
  }
}
if {$over_limits} {
  repair_design
} else {
  utl::info FLW 89 "no net over its electrical limits after the timing repair, so no repair_design"
}
foreach net [dict values $scan_nets] {
  $net setDoNotTouch 0
}

# Scan enable hold. The shift mode times scan_en for hold from the mean clock arrival, and SE
# pins one buffer from the port whose flops are clocked late saw it up to 42 ps too early at SS
# and 24 ps at FF (scan-en-1). The repair above leaves the tree alone, so on each leaf net the
# enables that miss get a delay cell in front of them, in passes until none misses. An HB1xp67
# adds about 18 ps at FF into one load and an HB4xp67 about 35, but neither can drive a group
# (0.49 ns of slew at SS into 23 enables in signoff-8).
unset_path_exceptions -from [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
# Enables within 15 ps of the margin follow those that miss on the same net, since the net gets
# faster as loads leave it.
set scan_hold_margin 10.0
set scan_hold_follow 15.0
set dbu [$block getDbUnitsPerMicron]
set delay_cells 0
for {set pass 1} {1} {incr pass} {
  set near {}
  set missed {}
  set slacks {}
  foreach path [find_timing_paths -from [get_ports scan_en] -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max [expr {$scan_hold_margin + $scan_hold_follow}]] {
    set pin [get_property $path endpoint]
    set net [[sta::sta_to_db_pin $pin] getNet]
    set slack [get_property $path slack]
    dict lappend near [$net getName] $pin
    dict set slacks $pin $slack
    if {$slack < $scan_hold_margin} {
      dict set missed [$net getName] 1
    }
  }
  set misses {}
  dict for {name pins} $near {
    if {[dict exists $missed $name]} {
      dict set misses $name $pins
    }
  }
  if {![dict size $misses]} break
  set enables [llength [concat {*}[dict values $misses]]]
  if {$pass > 6} {
    utl::warn FLW 115 "scan enable hold: $enables enables still below $scan_hold_margin ps after six passes"
    break
  }
  dict for {name pins} $misses {
    set loads {}
    foreach pin $pins {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      lappend loads [list $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [dict get $slacks $pin]]
    }
    # A delay cell drives one load. Each group of enables gets a BUFx4f at its centre, as the
    # leaves above, and the delay cell goes in front of that buffer.
    foreach group [load_groups $loads] {
      set worst $scan_hold_margin
      set sx 0.0
      set sy 0.0
      set group_pins {}
      foreach load $group {
        lassign $load pin x y slack
        lappend group_pins $pin
        set worst [expr {min($worst, $slack)}]
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set location [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
      # a net must not share its name with an instance, or SPEF node names become ambiguous
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets $name] -load_pins $group_pins \
        -location $location -buffer_name scan_enable_drive -net_name scan_enable_driven
      set driven [[sta::sta_to_db_pin [lindex $group_pins 0]] getNet]
      foreach iterm [$driven getITerms] {
        if {[$iterm isOutputSignal]} {
          set drive_input [get_pins [[$iterm getInst] getName]/A]
        }
      }
      set cell [expr {$scan_hold_margin - $worst > 20.0 ? "HB4xp67_ASAP7_75t_L" : "HB1xp67_ASAP7_75t_L"}]
      insert_buffer -buffer_cell $cell -load_pins [list $drive_input] -location $location \
        -buffer_name scan_enable_delay -net_name scan_enable_delayed
      incr delay_cells
    }
  }
  utl::info FLW 113 "scan enable hold, pass $pass: $enables enables on [dict size $misses] nets with one below $scan_hold_margin ps"
}
utl::info FLW 114 "$delay_cells delay cells on the scan enable tree"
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
# The router reads the kept wires of a net under a non-default rule at the default width: in
# eco-5 it laid new wires of three nets at less than the minimum spacing from the clock trunk's
# wide wires on M4 and M5 at its root, and counted no marker, while sign-off found five. The
# trunk (the only such net) is therefore routed again in every round, under its rule.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    dict set touched [$net getName] $net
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
# the detailed route runs in sessions of its own (eco_drt.tcl)
write_db $stage_dir/eco_placed.odb
