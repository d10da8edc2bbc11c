set side $::env(SIDE)
set mode $::env(MODE)
set corner $::env(CORNER)
set check_dir $::env(CHECK_DIR)
set table $check_dir/flat_${mode}_$corner.txt
set wrapper $check_dir/gcu_model_top.v
set tolerance 2.0
set output_load 5.0

proc fail {message} {
  puts "FAIL liberty $::mode $::corner: $message"
  exit 1
}

proc worst_slack_of {paths} {
  set worst "none"
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst slack of each sampled port, with zero port delays and no clock uncertainty: from an
# input to its registers (setup, hold) and from the registers to an output (late, early).
proc port_slacks {inputs outputs} {
  set found {}
  set_input_delay 0 -clock [get_clocks clk] [get_ports $inputs]
  foreach port $inputs {
    foreach edge {rise fall} {
      foreach {check delay} {setup max hold min} {
        dict set found [list $port $check $edge] \
          [worst_slack_of [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay]]
      }
    }
  }
  unset_input_delay -clock [get_clocks clk] [get_ports $inputs]
  set_output_delay 0 -clock [get_clocks clk] [get_ports $outputs]
  foreach port $outputs {
    foreach edge {rise fall} {
      foreach {check delay} {late max early min} {
        dict set found [list $port $check $edge] \
          [worst_slack_of [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay]]
      }
    }
  }
  unset_output_delay -clock [get_clocks clk] [get_ports $outputs]
  return $found
}

if {$side eq "flat"} {
  source $::env(GCU_ROOT)/flow/views_corner.tcl
  foreach file [list $::env(CHECK_DB) $::env(SPEF)] {
    if {![file exists $file]} {
      fail "no file $file"
    }
  }
  read_cell_libraries $corner
  read_macro_libraries
  read_db $::env(CHECK_DB)
  read_corner_parasitics $::env(SPEF)

  # the model's constraints, apart from the port delays that the model writer replaces
  set file [open $::env(SDC_[string toupper $mode])]
  set constraints [read $file]
  close $file
  regsub -all -line {^\s*(set_driving_cell|set_input_delay|set_output_delay)\s.*$} $constraints "" constraints
  set file [open $check_dir/flat_$mode.sdc w]
  puts -nonewline $file $constraints
  close $file
  set ::clock_tree_built 1
  read_constraints $check_dir/flat_$mode.sdc
  set_clock_uncertainty 0 [get_clocks clk]
  set_load $output_load [all_outputs]

  # Sample: every single-bit port and the lowest, middle and highest bit of each bus. rst_n is
  # bounded by a maximum delay without clock latency, so it is left out.
  set singles {}
  set bus_bits {}
  set bus_direction {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "input" : "output"}]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      dict lappend bus_bits $base $bit
      dict set bus_direction $base $direction
    } else {
      dict set singles $name $direction
    }
  }
  set inputs {}
  set outputs {}
  dict for {name direction} $singles {
    if {$name ni {clk rst_n}} {
      lappend ${direction}s $name
    }
  }
  dict for {base bits} $bus_bits {
    set bits [lsort -integer $bits]
    foreach bit [lsort -unique -integer [list [lindex $bits 0] [lindex $bits [expr {[llength $bits] / 2}]] [lindex $bits end]]] {
      lappend [dict get $bus_direction $base]s "$base\[$bit\]"
    }
  }

  # The model writer leaves out the derates, so the model is held to the flat timing without
  # them. With them, the flat slack is only reported.
  set with_derates [port_slacks $inputs $outputs]
  unset_timing_derate
  set without_derates [port_slacks $inputs $outputs]

  set file [open $table w]
  puts $file "period [get_property [get_clocks clk] period]"
  puts $file "inputs $inputs"
  puts $file "outputs $outputs"
  dict for {key slack} $without_derates {
    puts $file [concat $key $slack [dict get $with_derates $key]]
  }
  close $file

  # a top module around the model, with the block's ports
  set ports [concat [lsort [dict keys $singles]] [lsort [dict keys $bus_bits]]]
  set file [open $wrapper w]
  puts $file "module gcu_model_top ([join $ports {, }]);"
  dict for {name direction} $singles {
    puts $file "  $direction $name;"
  }
  dict for {base bits} $bus_bits {
    set bits [lsort -integer $bits]
    puts $file "  [dict get $bus_direction $base] \[[lindex $bits end]:[lindex $bits 0]\] $base;"
  }
  set connections {}
  foreach port $ports {
    lappend connections ".$port\($port\)"
  }
  puts $file "  gcu u_model ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  puts "liberty $mode $corner: [llength $inputs] inputs and [llength $outputs] outputs sampled, table in $table"
  exit 0
}

# model side, in sta, with the late model for max and the early one for min analysis as at the top
foreach file [list $::env(LIBERTY) $::env(LIBERTY_EARLY) $table $wrapper] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
set file [open $table]
set flat {}
while {[gets $file line] >= 0} {
  switch [lindex $line 0] {
    period { set period [lindex $line 1] }
    inputs { set inputs [lrange $line 1 end] }
    outputs { set outputs [lrange $line 1 end] }
    default { dict set flat [lrange $line 0 2] [lrange $line 3 4] }
  }
}
close $file

read_liberty -max $::env(LIBERTY)
read_liberty -min $::env(LIBERTY_EARLY)
read_verilog $wrapper
link_design gcu_model_top
# propagated, so that the model's clock-tree arcs count as they will at the top
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
set_load $output_load [all_outputs]

set compared 0
set failed 0
set worst {late 0.0 early 0.0}
set worst_at {late "" early ""}
set derate_gap {}
dict for {key model} [port_slacks $inputs $outputs] {
  lassign $key port check edge
  if {![dict exists $flat $key]} {
    fail "the flat table has no row for $key"
  }
  lassign [dict get $flat $key] reference derated
  if {$reference eq "none" || $model eq "none"} {
    if {$reference ne $model} {
      puts [format "FAIL liberty %s %s: %s %s %s: the model has %s path, the flat timing %s" $mode $corner $port $check \
        $edge [expr {$model eq "none" ? "no" : "a"}] [expr {$reference eq "none" ? "none" : "one"}]]
      incr compared
      incr failed
    }
    continue
  }
  lappend derate_gap [expr {$model - $derated}]
  incr compared
  set analysis [expr {$check in {setup late} ? "late" : "early"}]
  set difference [expr {$model - $reference}]
  if {abs($difference) > abs([dict get $worst $analysis])} {
    dict set worst $analysis $difference
    dict set worst_at $analysis "$port $check $edge"
  }
  if {abs($difference) > $tolerance} {
    puts [format "FAIL liberty %s %s: %s %s %s: slack %.1f ps with the model, %.1f ps flat" $mode $corner $port $check \
      $edge $model $reference]
    incr failed
  }
}
if {$compared == 0} {
  fail "nothing was compared"
}
if {[llength $derate_gap]} {
  puts [format "liberty %s %s: with the derates, the flat slack lies %.1f to %.1f ps below the model's" \
    $mode $corner [tcl::mathfunc::min {*}$derate_gap] [tcl::mathfunc::max {*}$derate_gap]]
}
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts [format "%s liberty %s %s: %d of %d arcs within %.1f ps of the flat timing without derates, largest difference %.1f ps late (%s) and %.1f ps early (%s)" \
  $verdict $mode $corner [expr {$compared - $failed}] $compared $tolerance [dict get $worst late] [dict get $worst_at late] \
  [dict get $worst early] [dict get $worst_at early]]
exit [expr {$failed ? 1 : 0}]
