source $::env(GCU_ROOT)/flow/kit.tcl
source $::env(GCU_ROOT)/flow/corners.tcl
source $::env(GCU_ROOT)/flow/final_vt.tcl
set_thread_count $::env(THREADS)
read_kit_corners $stage_dir/eco.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set block [ord::get_db_block]

# flops to RVT
# An RVT flop draws about 6% less internal power than its LVT twin on the same footprint and pins,
# so the swap needs no new placement or routing. Its clock-to-output is 18 to 25 ps longer at SS, so
# only flops with 30 ps of setup slack at every data pin move, and a flop that still ends a path under
# 12 ps of setup or 5 ps of hold goes back. Its output is also weaker, so a flop whose output net
# then has a pin over 310 ps of slew at SS goes back too, 10 ps inside the 320 ps limit.
foreach {corner tag} {slow SS fast FF} {
  foreach lib [final_cell_libraries $tag R] {
    read_liberty -corner $corner $lib
  }
}
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_spef -corner slow $stage_dir/eco.spef
read_spef -corner fast $stage_dir/eco.spef
report_corners "before the RVT flops"

proc pin_slacks {inst} {
  set slacks {}
  foreach term {D SI QN Q} {
    if {[$inst findITerm $term] eq "NULL"} continue
    set pin [get_pins [$inst getName]/$term]
    lappend slacks [get_property $pin slack_max] [get_property $pin slack_min]
  }
  return $slacks
}

proc output_slew {inst} {
  set worst 0.0
  foreach term {QN Q} {
    set output [$inst findITerm $term]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

set db [ord::get_db]
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFFHQN)\w*_ASAP7_75t_L$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set moved {}
foreach inst $flops {
  set fits 1
  foreach {setup hold} [pin_slacks $inst] {
    if {$setup ne "INF" && $setup < 30.0 || $hold ne "INF" && $hold < 5.0} {
      set fits 0
    }
  }
  if {$fits} {
    lappend moved $inst
  }
}
foreach inst $moved {
  $inst swapMaster [$db findMaster [string map {_ASAP7_75t_L _ASAP7_75t_R} [[$inst getMaster] getName]]]
}
report_corners "all candidate flops in RVT"
for {set pass 1} {$pass <= 4} {incr pass} {
  set back 0
  foreach inst $moved {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_R $master]} continue
    set short [expr {[output_slew $inst] > 310.0}]
    foreach {setup hold} [pin_slacks $inst] {
      if {$setup ne "INF" && $setup < 12.0 || $hold ne "INF" && $hold < 5.0} {
        set short 1
      }
    }
    if {$short} {
      $inst swapMaster [$db findMaster [string map {_ASAP7_75t_R _ASAP7_75t_L} $master]]
      incr back
    }
  }
  if {$back == 0} break
  utl::info FLW 120 "RVT flops, pass $pass: $back moved back"
}
set kept 0
foreach inst $moved {
  if {[string match *_ASAP7_75t_R [[$inst getMaster] getName]]} {
    incr kept
  }
}
utl::info FLW 121 "$kept of [llength $flops] flops in RVT"
report_corners "after the RVT flops"
report_check_types -max_slew -violators

global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
if {![design_is_routed]} {
  utl::error FLW 70 "the design has unrouted nets"
}

write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog $stage_dir/final.v
