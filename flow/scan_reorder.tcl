# scan order by clock leaf
# Chains stitched by location cross from one clock leaf to another at almost every link, and each
# such link is a hold path across the tree's skew. After the tree is built, each chain keeps its
# flops but visits them leaf by leaf, so that most links lie within one leaf.

# the scan input reached from a net, through buffers
proc scan_load {net} {
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return ""
}

# The pin that moves to the new last flop of a chain: the port itself when it hangs on the flop's
# net, else the input of the buffer that drives the port alone. A buffer that also drives logic must
# never move, or the logic would follow the chain.
proc port_load {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return $bterm
    }
    if {![string match BUF* [[$inst getMaster] getName]] || [llength [$net getITerms]] != 1} {
      utl::error FLW 82 "$port is driven by [$inst getName], which is not a buffer of its own"
    }
    return [$inst findITerm A]
  }
  utl::error FLW 83 "$port has no driver"
}

proc scan_reorder {chains} {
  set block [ord::get_db_block]
  set report [open scan_chains.txt w]
  set moved 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set head_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    set net $head_net
    while {1} {
      set si [scan_load $net]
      if {$si eq ""} break
      set inst [$si getInst]
      lappend members $inst
      set net [[$inst findITerm QN] getNet]
    }
    set tail [port_load "scan_out\[$chain\]"]
    set head_si [[lindex $members 0] findITerm SI]
    set head_net [$head_si getNet]

    set position 0
    set leaf_sum {}
    set leaf_count {}
    foreach inst $members {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      dict incr leaf_sum $leaf $position
      dict incr leaf_count $leaf
      incr position
    }
    set keyed {}
    set position 0
    foreach inst $members {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      lappend keyed [list [expr {double([dict get $leaf_sum $leaf]) / [dict get $leaf_count $leaf]}] $leaf $position $inst]
      incr position
    }
    set order {}
    foreach entry [lsort -real -index 0 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $entry 3]
    }
    set avoid {}
    foreach inst [synchronizer_inputs] {
      dict set avoid [$inst getName] 1
    }
    if {[dict exists $avoid [[lindex $order end] getName]]} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    $tail disconnect
    set net $head_net
    puts $report "chain $chain length [llength $order]"
    puts $report "  scan_in\[$chain\]"
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne $net} {
        $si disconnect
        $si connect $net
        incr moved
      }
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
      puts $report "  [$inst getName]"
    }
    $tail connect $net
    puts $report "  scan_out\[$chain\]"
  }
  close $report
  utl::info FLW 81 "scan chains ordered by clock leaf, $moved scan inputs moved"
}
