set base_db $::env(BASE_DB)
set strip_db $::env(STRIP_DB)
set table_file $::env(PIN_TABLE)

proc fail {message} {
  puts "FAIL pins: $message"
  exit 1
}

foreach path [list $base_db $strip_db] {
  if {![file exists $path]} {
    fail "no database $path"
  }
}

# signal pins by name: edge and shapes {layer x1 y1 x2 y2}
proc read_pins {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![llength $shapes]} {
      fail "[$bterm getName] has no pin shape in [file tail $path]"
    }
    set shapes [lsort $shapes]
    lassign [lindex $shapes 0] layer x1 y1 x2 y2
    if {$x1 <= [$die xMin]} {
      set edge west
    } elseif {$x2 >= [$die xMax]} {
      set edge east
    } elseif {$y1 <= [$die yMin]} {
      set edge south
    } elseif {$y2 >= [$die yMax]} {
      set edge north
    } else {
      set edge inside
    }
    dict set pins [$bterm getName] [list $edge $shapes]
  }
  if {![dict size $pins]} {
    fail "[file tail $path] has no signal pins"
  }
  return [list $pins [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] [$block getDbUnitsPerMicron]]
}

lassign [read_pins $base_db] base base_die dbu
lassign [read_pins $strip_db] strip strip_die strip_dbu
if {$dbu != $strip_dbu} {
  fail "the databases differ in units per micron"
}
if {[lindex $base_die 0] != [lindex $strip_die 0] || [lindex $base_die 1] != [lindex $strip_die 1] ||
    [lindex $base_die 3] != [lindex $strip_die 3]} {
  fail "the strip's die keeps neither the base's west edge, south edge nor height"
}
set band [expr {[lindex $base_die 2] - [lindex $strip_die 2]}]
if {$band <= 0} {
  fail "the strip's die is not narrower than the base's"
}

proc shift {shapes offset} {
  set moved {}
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    lappend moved [list $layer [expr {$x1 + $offset}] $y1 [expr {$x2 + $offset}] $y2]
  }
  return $moved
}

proc rectangle {shapes} {
  global dbu
  set text {}
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    lappend text [format "%s %.3f %.3f %.3f %.3f" $layer \
      [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
  }
  return [join $text ", "]
}

# compare pin by pin, along each edge
foreach edge {west north south east inside} {
  set count($edge,base) 0
  set count($edge,strip) 0
  set count($edge,kept) 0
}
set rows {}
set differences {}
dict for {name entry} $strip {
  if {![dict exists $base $name]} {
    lappend differences "$name is not in the base revision"
    incr count([lindex $entry 0],strip)
  }
}
dict for {name entry} $base {
  lassign $entry edge shapes
  incr count($edge,base)
  if {![dict exists $strip $name]} {
    lappend differences "$name is missing from the strip revision"
    lappend rows [list $edge [lindex $shapes 0 2] $name [rectangle $shapes] - missing]
    continue
  }
  lassign [dict get $strip $name] strip_edge strip_shapes
  incr count($strip_edge,strip)
  if {$edge eq "east"} {
    set expected [shift $shapes [expr {-$band}]]
    set outcome shifted
  } else {
    set expected $shapes
    set outcome identical
  }
  if {$edge eq "inside"} {
    set outcome "inside the die"
  } elseif {$strip_edge ne $edge} {
    set outcome "on the $strip_edge edge"
  } elseif {$strip_shapes ne $expected} {
    set outcome [expr {$edge eq "east" ? "not shifted by the band" : "moved"}]
    if {[lindex $strip_shapes 0 0] ne [lindex $shapes 0 0]} {
      set outcome "layer changed"
    }
  } else {
    incr count($edge,kept)
  }
  if {$outcome ni {identical shifted}} {
    lappend differences "$name ($edge): $outcome"
  }
  set along [expr {$edge in {west east} ? [lindex $shapes 0 2] : [lindex $shapes 0 1]}]
  lappend rows [list $edge $along $name [rectangle $shapes] [rectangle $strip_shapes] $outcome]
}

# east pins keep their order from south to north
foreach {label table} [list base $base strip $strip] {
  set order($label) {}
  dict for {name entry} $table {
    if {[lindex $entry 0] eq "east"} {
      lappend order($label) [list [lindex $entry 1 0 2] $name]
    }
  }
  set order($label) [lmap item [lsort -integer -index 0 [lsort -index 1 $order($label)]] {lindex $item 1}]
}
if {$order(base) ne $order(strip)} {
  lappend differences "the east pins are not in the base revision's order"
}

set summary [list [format "%-8s %6s %6s %6s  %s" edge base strip kept rule]]
foreach edge {west north south east} {
  set rule [expr {$edge eq "east" ? [format "shifted west by %.3f um" [expr {$band / double($dbu)}]] : "identical"}]
  lappend summary [format "%-8s %6d %6d %6d  %s" $edge $count($edge,base) $count($edge,strip) $count($edge,kept) $rule]
}
if {$count(inside,base) || $count(inside,strip)} {
  lappend differences "[expr {$count(inside,base) + $count(inside,strip)}] pins lie off the die's edges"
}

set out [open $table_file w]
puts $out "Signal pins of the strip revision against the base revision"
puts $out "base:  $base_db"
puts $out "strip: $strip_db"
puts $out "Rectangles are layer, x1, y1, x2, y2 in um."
puts $out ""
puts $out [join $summary "\n"]
puts $out ""
puts $out [format "%-6s %-24s %-44s %-44s %s" edge pin base strip result]
foreach row [lsort -real -index 1 [lsort -dictionary -index 2 $rows]] {
  lassign $row edge along name base_text strip_text outcome
  lappend by_edge($edge) [format "%-6s %-24s %-44s %-44s %s" $edge $name $base_text $strip_text $outcome]
}
foreach edge {west north south east inside} {
  if {[info exists by_edge($edge)]} {
    puts $out [join $by_edge($edge) "\n"]
  }
}
if {[llength $differences]} {
  puts $out ""
  puts $out [join $differences "\n"]
}
close $out

puts [join [lmap line $summary {string cat "pins: " $line}] "\n"]
foreach line [lrange $differences 0 9] {
  puts "pins: $line"
}
set verdict [expr {[llength $differences] ? "FAIL" : "PASS"}]
puts [format "%s pins: %d differences between %s and %s, table in %s" $verdict [llength $differences] \
  [file tail [file dirname $base_db]]/[file tail $base_db] [file tail [file dirname $strip_db]]/[file tail $strip_db] $table_file]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
