source $::env(GCU_ROOT)/flow/views_corner.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set mode $::env(MODE)
set views_dir $::env(VIEWS_DIR)

# one corner a session, or the fast model gets the slow clock-to-output
read_cell_libraries $corner
read_macro_libraries
read_db $::env(VIEWS_DB)
read_corner_parasitics $views_dir/gcu_$corner.spef

# The model writer counts the clock port's driving cell into every arc, and each output's set_load
# a second time into its clock-to-output table, so the model is written from the mode's
# constraints without either.
set file [open $::env(SDC_[string toupper $mode])]
set constraints [read $file]
close $file
regsub -all -line {^\s*(set_driving_cell|set_load)\s.*$} $constraints "" constraints
set model_sdc $views_dir/work/gcu_${mode}_model.sdc
file mkdir [file dirname $model_sdc]
set file [open $model_sdc w]
puts -nonewline $file $constraints
close $file
set ::clock_tree_built 1
read_constraints $model_sdc

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set model gcu_${mode}_$corner
write_timing_model -library_name $model -cell_name gcu $views_dir/$model.lib

# write_timing_model writes max delays only, so the early model is the late one with each output's
# clock-to-output tables moved by its early lead. Each table is the output driver's table plus a
# fixed delay, so the move keeps its load dependence.

# early lead without derates, as the writer sees it
unset_timing_derate
set lead {}
foreach port [get_ports [all_outputs]] {
  set pin [sta::get_port_pin $port]
  foreach edge {rise fall} {
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    # an output without a clocked path reads INF
    if {![string match *INF* "$late $early"]} {
      dict set lead [get_full_name $port] $edge [expr {$early - $late}]
    }
  }
}

# early model
set file [open $views_dir/$model.lib]
set lines [split [read $file] "\n"]
close $file
set early_lines {}
set moved 0
set arc ""
foreach line $lines {
  if {[regexp {^library \((\S+)\)} $line -> name]} {
    set line "library (${name}_early) \{"
  } elseif {[regexp {^\s*pin\("(.+)"\)} $line -> pin_name]} {
    set arc ""
  } elseif {[regexp {timing_type : (\S+);} $line -> arc]} {
    if {$arc eq "falling_edge"} {
      utl::error FLW 110 "$pin_name has a clock-to-output arc from the falling clock edge"
    }
  } elseif {$arc eq "rising_edge" && [regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
    set table_edge $edge
  } elseif {[info exists table_edge] && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
    if {![dict exists $lead $pin_name $table_edge]} {
      utl::error FLW 111 "no early arrival at $pin_name for its $table_edge clock-to-output arc"
    }
    set shifted {}
    foreach value [split $values ","] {
      lappend shifted [format %.5f [expr {[string trim $value] + [dict get $lead $pin_name $table_edge]}]]
    }
    set line $head[join $shifted ","]$tail
    unset table_edge
    incr moved
  }
  lappend early_lines $line
}
if {$moved == 0} {
  utl::error FLW 112 "$model.lib holds no clock-to-output table"
}
set file [open $views_dir/${model}_early.lib w]
puts -nonewline $file [join $early_lines "\n"]
close $file
set leads {}
dict for {name edges} $lead {
  lappend leads {*}[dict values $edges]
}
puts [format "early model: %d clock-to-output tables moved by %.1f to %.1f ps" $moved \
  [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
