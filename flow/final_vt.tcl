# threshold voltages of the final database: the finish stage moves flops with slack to RVT
set final_vt_flavors {L SL R}

# The kit has a second RVT view of the SIMPLE cells at FF (dated 250407), which sign-off does not
# read, so a corner takes one view of each group.
proc final_cell_libraries {corner {flavors ""}} {
  global platform final_vt_flavors
  if {$flavors eq ""} {
    set flavors $final_vt_flavors
  }
  set libraries {}
  foreach vt $flavors {
    foreach lib [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_*.lib*]] {
      if {![string match *FAKE* $lib] && ![string match *_250407.* $lib]} {
        lappend libraries $lib
      }
    }
  }
  if {[llength $libraries] != 5 * [llength $flavors]} {
    utl::error FLW 122 "found [llength $libraries] cell libraries for $corner, expected [expr {5 * [llength $flavors]}]"
  }
  return $libraries
}
