lassign $argv late_source early_source late_target early_target

# the first values after each marker in turn, from the pin's group on, 25 ps longer
proc move_values {text pin markers} {
  set at [string first "pin(\"$pin\")" $text]
  foreach marker [concat $markers {{values("}}] {
    if {$at < 0} break
    set at [string first $marker $text $at]
  }
  if {$at < 0} {
    error "no [join $markers { then }] at pin $pin"
  }
  set open [expr {$at + [string length "values(\""]}]
  set close [expr {[string first "\")" $text $open] - 1}]
  set moved {}
  foreach value [split [string range $text $open $close] ","] {
    lappend moved [format %.5f [expr {[string trim $value] + 25.0}]]
  }
  return [string replace $text $open $close [join $moved ","]]
}

proc copy_moved {source target moves} {
  set file [open $source]
  set text [read $file]
  close $file
  foreach {pin markers} $moves {
    set text [move_values $text $pin $markers]
  }
  set file [open $target w]
  puts -nonewline $file $text
  close $file
}

# setup in the late model, hold and early clock-to-output in the early one
copy_moved $late_source $late_target {
  cmd_valid {{timing_type : setup_rising;} rise_constraint}
}
copy_moved $early_source $early_target {
  bar_ready {{timing_type : hold_rising;} rise_constraint}
  cmd_credit {{timing_type : rising_edge;} cell_rise}
}
