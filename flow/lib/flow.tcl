set ::flow_platform $::env(FLOW_HOME)/platforms/asap7
set ::flow_lib_dir $::flow_platform/lib/NLDM
set ::flow_corners {ss SS ff FF tt TT}

# PLATFORM
proc corner_libraries {corner vts} {
  set files {}
  foreach vt $vts {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $::flow_lib_dir/asap7sc7p5t_${group}_${vt}VT_[dict get $::flow_corners $corner]_nldm_2*.lib.gz]
    }
    lappend files $::flow_lib_dir/asap7sc7p5t_SEQ_${vt}VT_[dict get $::flow_corners $corner]_nldm_220123.lib
  }
  return $files
}

proc read_platform {corners {vts {L SL}}} {
  set_thread_count $::env(FLOW_THREADS)
  read_lef $::flow_platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $::flow_platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  source $::flow_platform/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libraries $corner $vts] {
      read_liberty -corner $corner $file
    }
  }
}

proc open_stage {odb corners} {
  read_platform $corners
  read_db $odb
}

proc save_stage {odb} {
  write_db $odb
}

# SETTINGS
proc set_flow_rc {} {
  source $::flow_platform/setRC.tcl
  # The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and above, at 19.
  set_wire_rc -clock -layer M5
}

proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* ICGx*DC*}
}

# CONSTRAINTS
# A constraint that matches nothing is a warning in OpenSTA. The flow treats it as an error.
proc read_constraints {sdc} {
  set log [file rootname [file tail $sdc]]
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set output [utl::redirectStringEnd]
  puts -nonewline $output
  if {$failed} {
    error "$sdc: $message"
  }
  set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|matches nothing|no (pins|ports|cells|nets|clocks) match)} $output]
  if {$unmatched} {
    error "$sdc: $unmatched constraints match nothing"
  }
}

# Scan enable is left free in the flow, so that shift paths are timed and get hold repair with the rest. Its own
# setup check is dropped: it is static in the functional mode and has 10 ns in the shift mode.
proc free_scan_enable {port} {
  unset_case_analysis [get_ports $port]
  set_false_path -setup -from [get_ports $port]
}

# CHECKS
proc check_constraints {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    error "check_setup found unconstrained or unclocked logic"
  }
}

proc check_supplies {} {
  global_connect
  set block [ord::get_db_block]
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr loose
        if {$loose <= 10} {
          puts "[$inst getName]/[[$iterm getMTerm] getName] has no $type net"
        }
      }
    }
  }
  if {$loose} {
    error "$loose supply pins are unconnected"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set bad 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
          || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      puts "macro [$inst getName] is not fixed inside the die"
      incr bad
    }
  }
  if {$bad} {
    error "$bad macros are placed illegally"
  }
}

# SLVT serves timing repair only, and is held to its share of the cells.
proc check_vt_share {limit} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "vt: %d of %d cells SLVT (%.1f%%)" $slvt $cells $share]
  if {$share > $limit} {
    error [format "SLVT share %.1f%% is over %s%%" $share $limit]
  }
}

# REPORTS
proc report_stage {name} {
  set report_dir $::env(BLOCK_DIR)/reports
  file mkdir $report_dir
  set stream [open $report_dir/$name.summary w]
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    puts $stream [format "%-3s setup wns %8.1f ps  tns %10.1f ps  hold wns %8.1f ps  tns %10.1f ps" $corner \
      [sta::time_sta_ui [expr {min(0, [sta::worst_slack_scene $scene max])}]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [expr {min(0, [sta::worst_slack_scene $scene min])}]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  close $stream
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/$name.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/$name.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$name.electrical.rpt
  report_design_area
  report_cell_usage -verbose -file $report_dir/$name.cells.rpt
  puts [exec cat $report_dir/$name.summary]
}
