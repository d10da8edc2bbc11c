proc iterm_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 31 "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc constant_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Tie cells left without loads after the rewiring serve nothing and are removed.
proc remove_idle_ties {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# Each DFFHQN or DFFLQN becomes the SDFH or SDFL of the same drive, with D, CLK and QN kept
# and SE on scan_en. The kit has no scan flop with an asynchronous set or reset.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regsub {^DFF([HL])QN(x\d)_} $name {SDF\1\2_} twin_name]} {
      if {[$master isSequential] && ![string match ICG* $name] && ![$master isBlock]} {
        utl::error FLW 32 "[$inst getName] is a $name, which has no scan twin"
      }
      continue
    }
    set twin [$db findMaster $twin_name]
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[iterm_of $inst $pin] getNet]
    }
    $inst rename "${inst_name}_unscanned"
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    odb::dbInst_destroy $inst
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [iterm_of $scan_flop $pin] connect $net
      }
    }
    [iterm_of $scan_flop SE] connect $scan_enable
    incr swapped
  }

  # clock gates pass the clock while scan_en is high
  set gates 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set test_enable [iterm_of $inst SE]
      set enable_net [[iterm_of $inst ENA] getNet]
      if {$enable_net ne "NULL" && [constant_net $enable_net]} {
        set loads [expr {[llength [[[iterm_of $inst GCLK] getNet] getITerms]] - 1}]
        utl::warn FLW 36 "clock gate [$inst getName] has a constant enable, so its $loads registers never load"
      }
      if {[$test_enable getNet] ne $scan_enable} {
        $test_enable disconnect
        $test_enable connect $scan_enable
      }
      incr gates
    }
  }

  # Scan outputs are tied low in the RTL until the chains are stitched. Synthesis may have put
  # a buffer between the tie cell and the port, which goes with the tie.
  for {set chain 0} {$chain < 32} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    $bterm disconnect
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set driver [[lindex [$net getITerms] 0] getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
      }
    }
  }
  remove_idle_ties
  utl::info FLW 33 "$swapped flops replaced by scan flops, $gates clock gates on scan_en"
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Chains are cut from one serpentine walk over horizontal stripes of the placed flops, so each
# covers a compact region, and differ in length by one flop at most. Each chain is walked from
# the end nearer its scan pins. A chain never ends on a synchronizer's first stage, whose only
# load must be the second stage.
proc scan_stitch {chains} {
  set block [ord::get_db_block]
  set flops [scan_flops]
  set count [llength $flops]
  set die [$block getDieArea]
  set stripes [expr {max(1, int(round(sqrt($chains * double([$die dy]) / [$die dx]))))}]
  set stripe_height [expr {double([$die dy]) / $stripes}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set stripe [expr {min($stripes - 1, int($y / $stripe_height))}]
    set along [expr {$stripe % 2 ? -$x : $x}]
    lappend keyed [list $stripe $along [$inst getName] $inst]
  }
  set walk {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]] {
    lappend walk [lindex $entry 3]
  }

  set avoid {}
  foreach inst [synchronizer_inputs] {
    dict set avoid [$inst getName] 1
  }
  set report [open scan_chains.txt w]
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
    set members [lrange $walk $start [expr {$start + $length - 1}]]
    incr start $length

    set pin_bterm [$block findBTerm "scan_in\[$chain\]"]
    set pin_box [[lindex [$pin_bterm getBPins] 0] getBBox]
    lassign [[lindex $members 0] getLocation] x0 y0
    lassign [[lindex $members end] getLocation] x1 y1
    set head [expr {abs($x0 - [$pin_box xMin]) + abs($y0 - [$pin_box yMin])}]
    set tail [expr {abs($x1 - [$pin_box xMin]) + abs($y1 - [$pin_box yMin])}]
    if {$tail < $head} {
      set members [lreverse $members]
    }
    if {[dict exists $avoid [[lindex $members end] getName]]} {
      set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
    }

    set net [port_net "scan_in\[$chain\]"]
    puts $report "chain $chain length $length"
    puts $report "  scan_in\[$chain\]"
    foreach inst $members {
      [iterm_of $inst SI] connect $net
      set net [[iterm_of $inst QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [iterm_of $inst QN] connect $net
      }
      puts $report "  [$inst getName]"
    }
    [$block findBTerm "scan_out\[$chain\]"] connect $net
    puts $report "  scan_out\[$chain\]"
  }
  close $report
  utl::info FLW 35 "$count scan flops stitched into $chains chains of [expr {$count / $chains}] to [expr {($count + $chains - 1) / $chains}]"
}
