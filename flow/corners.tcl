# Slow and fast corners for the stages from the clock tree on. The register files have one
# typical view, which serves both corners under the SDC's wider derate.
proc read_kit_corners {database} {
  global platform vt_flavors macro_masters
  source $platform/liberty_suppressions.tcl
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach vt $vt_flavors {
      foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${tag}_*.lib*]] {
        if {![string match *FAKE* $lib]} {
          read_liberty -corner $corner $lib
        }
      }
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $platform/lib/NLDM/$master.lib
    }
  }
  read_db $database
}

# The flow times scan shift together with the functional paths. With scan_en free, the shift
# paths into SI get their hold repair at the same hold target as in the shift mode, and the
# false path keeps the scan_en tree itself out of the 1 ns repair. The shift mode times it at
# sign-off.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

proc report_corners {step} {
  utl::info FLW 43 [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps, SLVT %.1f%%" \
    $step [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min] \
    [slvt_share]]
}

proc write_reports {stage} {
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > ${stage}_worst_paths.rpt
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > ${stage}_worst_hold_paths.rpt
  report_clock_skew -digits 1 > ${stage}_clock_skew.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${stage}_electrical.rpt
}

# Fill goes in before detailed routing, so that the router sees the decap cells. Each threshold
# voltage has its own implant, so a gap takes fill of its neighbours' flavour.
proc place_fill {} {
  set masters {}
  foreach vt {L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend masters ${name}_ASAP7_75t_$vt
    }
  }
  filler_placement $masters
  global_connect
  check_placement -verbose
}
