source $::env(GCU_ROOT)/flow/kit.tcl
source $::env(GCU_ROOT)/flow/final_vt.tcl
set corner $::env(CORNER)
set database $::env(CHECK_DB)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set insertion_limit 350.0
# the design's own margin; the limit of the specification is 80 ps
set skew_limit 76.0

proc fail {message} {
  puts "FAIL clock $::corner: $message"
  exit 1
}

if {$corner ni {SS TT FF}} {
  fail "unknown corner, expected SS, TT or FF"
}
if {![file exists $database]} {
  fail "no database $database"
}
if {$spef ne "" && ![file exists $spef]} {
  fail "no parasitics file $spef"
}

# cell views of the corner; the register files have one typical view for every corner
source $platform/liberty_suppressions.tcl
if {[catch {final_cell_libraries $corner} libraries]} {
  fail $libraries
}
foreach master $macro_masters {
  lappend libraries $platform/lib/NLDM/$master.lib
}
foreach lib $libraries {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    dict set masters [$master getName] 1
  }
}
foreach master [dict keys $masters] {
  if {![llength [get_lib_cells -quiet */$master]]} {
    fail "$master has no $corner timing view"
  }
}

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

# parasitics
set clock_net [port_net clk]
if {$spef ne ""} {
  read_spef $spef
  set parasitics "read from $spef"
} elseif {[$clock_net getWire] ne "NULL"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set extracted [file rootname [file tail $database]]_$corner.spef
  write_spef $extracted
  read_spef $extracted
  set parasitics "extracted from the routed wires here, without the sign-off's SPEF"
} else {
  # as the plan estimates the tree, on M5 rather than the platform's default clock wire
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# clock nets: from the port through buffers, inverters and clock gates
set clock_drivers [list [sta::find_pin clk]]
set nets [list $clock_net]
set seen [dict create [$clock_net getName] 1]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} continue
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
    foreach output [$inst getITerms] {
      set next [$output getNet]
      if {[[$output getMTerm] getIoType] ne "OUTPUT" || $next eq "NULL" || [dict exists $seen [$next getName]]} continue
      dict set seen [$next getName] 1
      lappend nets $next
      set driver [sta::find_pin "[$inst getName]/[[$output getMTerm] getName]"]
      if {$driver eq "NULL"} {
        fail "the timer has no pin [$inst getName]/[[$output getMTerm] getName]"
      }
      lappend clock_drivers $driver
    }
  }
}

# Every clock net must carry parasitics, since an unannotated one would be timed as a bare pin.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set unannotated {}
set expected 0
foreach line [split [string trim $annotation] "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count]} {
    incr expected $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    dict set unannotated [sta::find_pin $name] $name
  } else {
    fail "unreadable line in the parasitic annotation report: $line"
  }
}
if {[dict size $unannotated] != $expected} {
  fail "the parasitic annotation report lists [dict size $unannotated] of $expected drivers"
}
foreach driver $clock_drivers {
  if {[dict exists $unannotated $driver]} {
    fail "the clock net driven by [dict get $unannotated $driver] has no parasitics"
  }
}

# sinks: flop clock pins and both clock pins of every register file, but no clock gates
set flop_count 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macro_count
    foreach pin {rclk wclk} {
      if {[$inst findITerm $pin] eq "NULL"} {
        fail "[$inst getName] has no pin $pin"
      }
    }
    continue
  }
  if {[string match ICG* $name]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {![regexp {^(DFFH|DFFASRH|SDFH)} $name]} {
        fail "[$inst getName] is a $name, which this check does not measure"
      }
      incr flop_count
    }
  }
}
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks $pin
  }
}
if {[llength $sinks] != $flop_count} {
  fail "the timer finds [llength $sinks] flop clock pins, the database $flop_count"
}
set macro_pins [concat [get_pins -hierarchical */rclk] [get_pins -hierarchical */wclk]]
if {[llength $macro_pins] != 2 * $macro_count || $macro_count != 13} {
  fail "[llength $macro_pins] register-file clock pins on $macro_count macros, expected 26 on 13"
}
set sinks [concat $sinks $macro_pins]

# Each arrival is taken midway between its early and late derated value, as the port budgets
# take it. The SDC's driving cell on clk counts into every arrival.
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

set latest -1e9
set earliest 1e9
set unclocked {}
set macro_latest -1e9
set macro_earliest 1e9
foreach pin $sinks {
  set time [arrival $pin]
  if {$time eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {$time > $latest} {
    set latest $time
    set latest_pin [get_full_name $pin]
  }
  if {$time < $earliest} {
    set earliest $time
    set earliest_pin [get_full_name $pin]
  }
  if {[lsearch -exact $macro_pins $pin] >= 0} {
    set macro_latest [expr {max($macro_latest, $time)}]
    set macro_earliest [expr {min($macro_earliest, $time)}]
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] sinks get no clock, such as [lindex $unclocked 0]"
}
set skew [expr {$latest - $earliest}]

# trunk: from the port through single-load buffers to the first net with more than one load
set net $clock_net
set trunk_driver [sta::find_pin clk]
set trunk_cells 0
while {1} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} break
  set inst [[lindex $loads 0] getInst]
  if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} break
  set output ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set output $iterm
    }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} break
  set net [$output getNet]
  set trunk_driver [sta::find_pin "[$inst getName]/[[$output getMTerm] getName]"]
  incr trunk_cells
}
set trunk [arrival $trunk_driver]
if {$trunk eq ""} {
  fail "no arrival at the end of the trunk"
}

puts [format "clock %s: parasitics %s" $corner $parasitics]
puts [format "clock %s: %d flop and %d register-file clock pins, the register files' from %.1f to %.1f ps" \
  $corner $flop_count [llength $macro_pins] $macro_earliest $macro_latest]
puts [format "clock %s: trunk %.1f ps through %d cells to net %s with %d loads, tree %.1f ps" \
  $corner $trunk $trunk_cells [$net getName] [llength $loads] [expr {$latest - $trunk}]]
puts [format "clock %s: latest %.1f ps at %s, earliest %.1f ps at %s" \
  $corner $latest $latest_pin $earliest $earliest_pin]
set verdict [expr {$latest <= $insertion_limit && $skew <= $skew_limit ? "PASS" : "FAIL"}]
puts [format "%s clock %s: insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
  $verdict $corner $latest $insertion_limit $skew $skew_limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
