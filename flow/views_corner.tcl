source $::env(GCU_ROOT)/flow/kit.tcl
source $::env(GCU_ROOT)/flow/final_vt.tcl

# the cells' views of one corner
proc read_cell_libraries {corner {scene ""}} {
  global platform
  source $platform/liberty_suppressions.tcl
  foreach lib [final_cell_libraries $corner] {
    if {$scene eq ""} {
      read_liberty $lib
    } else {
      read_liberty -corner $scene $lib
    }
  }
}

# the register files' one typical view, which serves every corner
proc read_macro_libraries {{scene ""}} {
  global platform macro_masters
  foreach master $macro_masters {
    if {$scene eq ""} {
      read_liberty $platform/lib/NLDM/$master.lib
    } else {
      read_liberty -corner $scene $platform/lib/NLDM/$master.lib
    }
  }
}

# Every driver with a load must get its parasitics from the file, since a SPEF of another routing
# of the block would leave the new nets as bare pins. Clock-tree dummy loads, unread inputs and
# buffers left without loads drive nothing and have no wires.
proc read_corner_parasitics {spef {scene ""}} {
  if {![file exists $spef]} {
    utl::error FLW 101 "no parasitics file $spef"
  }
  if {$scene eq ""} {
    read_spef $spef
  } else {
    read_spef -corner $scene $spef
  }
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::redirectStringEnd]
  set block [ord::get_db_block]
  set missing {}
  foreach line [split [string trim $annotation] "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} continue
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      utl::error FLW 102 "unreadable line in the parasitic annotation report: $line"
    }
    if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
      set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    } else {
      set net [[$block findBTerm $name] getNet]
    }
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    utl::error FLW 103 "$spef leaves [llength $missing] loaded drivers without parasitics, such as [lindex $missing 0]"
  }
}
