# Detailed route of the ECO stage, on the database that eco_route.tcl repaired and placed.
#
# The router can stop with DRT-1231 on a pin that has lost its access points next to a moved or
# resized cell, on a net that the repair did not touch (runs/eco-2.rst: u_tracker.free[4]/SE on
# an unchanged scan enable net). Its Tcl error names only the number, so the route's messages are
# kept, and the pin's net is written to eco_access_nets.txt. The session then ends with status 3,
# and the stage starts a new session that destroys the wires of every net in that list as well.
# A new session each time, since the router keeps its design between calls in one session.
source $::env(GCU_ROOT)/flow/kit.tcl
# the database that this round writes: eco_1 after the first round, eco after the second
set target [expr {[info exists ::env(ECO_TARGET)] ? $::env(ECO_TARGET) : "eco"}]
source $::env(GCU_ROOT)/flow/corners.tcl
set_thread_count $::env(THREADS)
read_kit_corners $stage_dir/eco_placed.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
free_scan_enable
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

set access_file $stage_dir/eco_access_nets.txt
set access_nets {}
if {[file exists $access_file]} {
  set channel [open $access_file]
  set access_nets [split [string trim [read $channel]] "\n"]
  close $channel
}
foreach name $access_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 84 "$access_file names no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 85 "[llength $access_nets] nets routed again for pins without access points"

utl::teeStringBegin
set failed [catch {detailed_route -output_drc ${target}_violations.rpt -or_seed 1 -verbose 1} message]
set messages [utl::teeStringEnd]
if {$failed} {
  set pin_names [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} $messages]]
  if {![string match *DRT-1231* $message] || ![llength $pin_names]} {
    utl::error FLW 97 "the ECO route stopped: $message"
  }
  foreach line $pin_names {
    regexp {Pin (\S+) does not} $line -> pin_name
    set split [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$split - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 98 "the ECO route stopped on $pin_name, which names no instance"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
    if {[lsearch -exact $access_nets [$net getName]] >= 0} {
      utl::error FLW 79 "the ECO route stopped again on $pin_name, whose net [$net getName] was already routed again"
    }
    lappend access_nets [$net getName]
    utl::warn FLW 99 "the ECO route stopped at $pin_name (DRT-1231); its net [$net getName] is routed again in the next session"
  }
  set channel [open $access_file w]
  puts $channel [join $access_nets "\n"]
  close $channel
  exit 3
}

check_antennas -report_file ${target}_antennas.rpt
write_db $stage_dir/$target.odb

# extracted parasitics; the extraction reorders the wires, so it comes after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$target.spef
read_spef -corner slow $stage_dir/$target.spef
read_spef -corner fast $stage_dir/$target.spef
report_corners "after the ECO round ($target)"
foreach corner {slow fast} {
  utl::info FLW 93 [format "after the ECO round ($target), %s corner: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
write_reports $target

set report [open ${target}_violations.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
if {$markers} {
  utl::error FLW 92 "the ECO route left $markers markers (${target}_violations.rpt)"
}
