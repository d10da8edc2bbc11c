set variant $::env(VARIANT)
set floorplan_db $::env(FLOORPLAN_DB)
set final_db $::env(CHECK_DB)
set target(base) 49.0
set target(strip) 54.0
set tolerance 0.5

proc fail {message} {
  puts "FAIL utilization $::variant: $message"
  exit 1
}

if {![info exists target($variant)]} {
  fail "unknown variant"
}
foreach path [list $floorplan_db $final_db] {
  if {![file exists $path]} {
    fail "no database $path"
  }
}

# Cells, taps and macros over the core, fillers and decaps (both CORE SPACER) left out. With
# scan_twins, each plain flop counts at the size of the scan flop that replaces it after the floorplan.
proc measure {path scan_twins} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$core_area <= 0} {
    fail "$path has no core"
  }
  set area(cells) 0.0
  set area(taps) 0.0
  set area(macros) 0.0
  set fillers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      incr fillers
      continue
    }
    if {$scan_twins && [regsub {^DFF([HL])QN(x\d)_} [$master getName] {SDF\1\2_} twin]} {
      set master [$db findMaster $twin]
      if {$master eq "NULL"} {
        fail "$path has no master $twin"
      }
    }
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set kind taps
    } else {
      set kind cells
    }
    set area($kind) [expr {$area($kind) + $size}]
  }
  if {$area(cells) == 0 || $area(macros) == 0} {
    fail "$path holds no cells or no macros"
  }
  puts [format "utilization %s: %s core %.3f x %.3f um, cells %.1f um2%s, taps %.1f um2, macros %.1f um2, %d fillers left out" \
    $::variant [file tail $path] [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
    $area(cells) [expr {$scan_twins ? " with flops as scan flops" : ""}] $area(taps) $area(macros) $fillers]
  return [expr {100.0 * ($area(cells) + $area(taps) + $area(macros)) / $core_area}]
}

# the floorplan figure is for information; the final database is judged
set outline [measure $floorplan_db 1]
set final [measure $final_db 0]
set verdict [expr {abs($final - $target($variant)) <= $tolerance ? "PASS" : "FAIL"}]
puts [format "%s utilization %s: %.2f%% on %s (target %.0f%%, within %.1f points), %.2f%% at the floorplan" \
  $verdict $variant $final [file tail $final_db] $target($variant) $tolerance $outline]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
