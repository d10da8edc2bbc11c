set platform $::env(FLOW_HOME)/platforms/asap7
set vt_flavors {L SL}
set macro_masters {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64}
set build_dir $::env(GCU_BUILD)
set variant $::env(VARIANT)
set stage_dir $build_dir/$variant

# signals route on M2 to M7, clocks from M4; M8 and M9 carry only the supply
set signal_layers M2-M7
set clock_layers M4-M7
set supply_pin_layer M9

proc read_kit {{database ""}} {
  global platform vt_flavors macro_masters
  source $platform/liberty_suppressions.tcl
  foreach vt $vt_flavors {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_*.lib*]] {
      if {![string match *FAKE* $lib]} {
        read_liberty $lib
      }
    }
  }
  foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
  }
  if {$database ne ""} {
    read_db $database
    return
  }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
}

proc read_constraints {sdc} {
  global platform
  # a constraint that matches nothing is only a warning in the timer, so the flow stops on it
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    utl::error FLW 1 "reading $sdc failed: $message"
  }
  foreach line [split $log "\n"] {
    if {[regexp {not found|matches nothing|no .* matched} $line]} {
      utl::error FLW 2 "$sdc names something that does not exist: $line"
    }
  }
  source $platform/setRC.tcl
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 30 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# first stages of the reset synchronizer: flops whose D is rst_n, directly or through buffers
proc synchronizer_inputs {} {
  set first {}
  set nets [list [port_net rst_n]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend first $inst
      } elseif {[regexp {^(BUF|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  if {![llength $first]} {
    utl::error FLW 34 "rst_n reaches no flop"
  }
  return $first
}

# Unconstrained endpoints stop the flow. The synchronizer's first stage has only the bound
# from rst_n and no hold check, which the timer lists as unconstrained.
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  set allowed {}
  foreach inst [synchronizer_inputs] {
    lappend allowed "[$inst getName]/D"
  }
  set listed 0
  set bad {}
  foreach line [split $log "\n"] {
    if {[regexp {unconstrained endpoint|no clock|combinational loop} $line]} {
      set listed 1
    } elseif {$listed && [regexp {^\s+(\S+)$} $line -> pin]} {
      if {$pin ni $allowed} {
        lappend bad $pin
      }
    } else {
      set listed 0
    }
  }
  if {[llength $bad]} {
    utl::error FLW 3 "timing constraints leave [llength $bad] endpoints unchecked, such as [lindex $bad 0]"
  }
}

proc kit_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* *DC_ASAP7*}
}

proc slvt_share {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {$total ? 100.0 * $slvt / $total : 0.0}]
}

proc channel_density {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {100.0 * $area / (double([$box getDX]) * [$box getDY])}]
}

proc report_setup {step} {
  utl::info FLW 42 [format "%s: WNS %.1f ps, TNS %.1f ps, %d cells, SLVT %.1f%%" $step \
    [worst_slack -max] [total_negative_slack -max] [llength [[ord::get_db_block] getInsts]] [slvt_share]]
}
