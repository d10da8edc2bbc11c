source $::env(GCU_ROOT)/flow/views_corner.tcl
set_thread_count $::env(THREADS)
set mode $::env(MODE)
set views_dir $::env(VIEWS_DIR)
set corners {SS TT FF}

define_corners {*}$corners
foreach corner $corners {
  read_cell_libraries $corner $corner
  read_macro_libraries $corner
}
read_db $::env(VIEWS_DB)

# The port delays refer to the register nearest the mean clock arrival at every corner, so the
# parasitics are read first and the written file names that register.
foreach corner $corners {
  read_corner_parasitics $views_dir/gcu_$corner.spef $corner
}
set ::clock_tree_built 1
read_constraints $::env(SDC_[string toupper $mode])
write_sdc -no_timestamp $views_dir/gcu_$mode.sdc

# write_sdc repeats each register-file derate once for each corner
set file [open $views_dir/gcu_$mode.sdc]
set lines [split [read $file] "\n"]
close $file
set written {}
set kept {}
foreach line $lines {
  if {[string match "set_timing_derate *" $line]} {
    if {[dict exists $written $line]} continue
    dict set written $line 1
  }
  lappend kept $line
}
set file [open $views_dir/gcu_$mode.sdc w]
puts -nonewline $file [join $kept "\n"]
close $file
