# a copy of a timing model with cmd_valid's rising setup and bar_ready's rising hold each 25 ps
# longer
lassign $argv source target
set file [open $source]
set text [read $file]
close $file

# the first values after each marker in turn, from the pin's group on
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

set text [move_values $text cmd_valid {{timing_type : setup_rising;} rise_constraint}]
set text [move_values $text bar_ready {{timing_type : hold_rising;} rise_constraint}]
set file [open $target w]
puts -nonewline $file $text
close $file
