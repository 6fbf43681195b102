source flow/lib/flow.tcl
source flow/ustka_attn/setup.tcl
source flow/ustka_attn/reroute.tcl

# Post-route round on the ECO's routed top. The last timing, slew and clock-pin misses are repaired, with every
# wire kept except those of the nets that the round changes.
open_stage $block_dir/7_eco.odb {ss ff tt}
read_macro_libraries {ss ff tt}
set_flow_rc
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
file mkdir $block_dir/reports
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# TIMING ON EXTRACTED WIRES
# As in the ECO, the cuts get the platform's resistances, and V9 that of V8.
proc extract_wires {spef} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::flow_platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {ss ff tt} {
    read_spef -corner $corner $spef
  }
}

proc read_timing {} {
  set ::clock_tree_built 1
  read_constraints $::func_sdc
  read_constraints [file rootname $::func_sdc].scan.sdc
  free_scan_enable $::scan_enable
}

# Extraction takes the router's patches out of the wires that it reads, and a detailed route over them then finds
# a min-area or spacing violation at every one: 484,265 in the first tenth of the die, where the same database
# unextracted read 22. So this round times the ECO's wires from the SPEF that the ECO wrote after saving them, and
# extracts its own only once its database is saved.
foreach corner {ss ff tt} {
  read_spef -corner $corner $block_dir/7_eco.spef
}
read_timing
report_stage 7_fix_before

# CONNECTIVITY
# A cell's Vt flavors share one layout apart from the implant, so a Vt swap leaves its wires as they are.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} [$master getName] {} name
  return $name
}

proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [footprint [$inst getMaster]] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# SLEW
# As in the ECO: each driver of a pin still over the limit on extracted wires gets the next larger cell of its
# function and Vt.
proc slew_violators {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set text [utl::redirectStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)\s*$} $line -> name]} {
      lappend pins $name
    } elseif {[string match *VIOLATED* $line]} {
      error "fix: unparsed slew report line '$line'"
    }
  }
  return [lsort -unique $pins]
}

proc next_larger_cell {lib_cell} {
  lassign [split [get_full_name $lib_cell] /] library name
  if {![regexp {^(.+?)x\d+(?:p\d+)?f?_ASAP7_75t_(L|R|SL)$} $name -> function vt]} {
    return ""
  }
  set area [get_property $lib_cell area]
  set best ""
  set best_area 0
  foreach other [get_lib_cells $library/${function}x*_ASAP7_75t_$vt] {
    set other_name [get_name $other]
    if {![regexp "^[string map {+ \\+} $function]x\\d+(?:p\\d+)?f?_ASAP7_75t_$vt\$" $other_name]} continue
    if {[string match *x1p*_ASAP7* $other_name] || [string match *xp*_ASAP7* $other_name]} continue
    set other_area [get_property $other area]
    if {$other_area <= $area} continue
    if {$best eq "" || $other_area < $best_area} {
      set best $other
      set best_area $other_area
    }
  }
  return $best
}

proc upsize_slew_drivers {passes} {
  set resized 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set count [sta::max_slew_violation_count]
    set pins [slew_violators]
    if {$count != [llength $pins]} {
      error "fix: the timer counts $count slew violations and its report lists [llength $pins]"
    }
    if {!$count} break
    set drivers {}
    foreach name $pins {
      set net [get_nets -of_objects [get_pins $name]]
      if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
      foreach driver [get_pins -of_objects $net -filter "direction==output"] {
        set cell [get_cells -of_objects $driver]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
        dict set drivers [get_full_name $cell] $cell
      }
    }
    set grown 0
    dict for {name cell} $drivers {
      set larger [next_larger_cell [get_lib_cells -of_objects $cell]]
      if {$larger eq ""} continue
      replace_cell $cell $larger
      incr grown
    }
    puts "fix: slew pass $pass, $count pins over the limit, [dict size $drivers] drivers, $grown given a larger cell"
    incr resized $grown
    if {!$grown} break
  }
  puts "fix: [sta::max_slew_violation_count] pins over the slew limit after $resized resizes"
}

# A net whose slew stays over the limit with the largest driver of its kind is long: in run top-fix the 21 pins
# left were the normalizer's row_acc AO221x2 nets, BUFx24 nets of 120 to 150 um, and station inverters that
# drive two tiles of a column 87 um apart. Such a net gets a buffer between its driver and its far loads, those
# more than a third of the span from the driver, at 45% of the way to their centre. Tried in a scratch session on
# run top-fix's ECO database, buffers so placed left no pin over the limit on global-route wires. Clock nets and
# nets driven by a macro or a port are left alone.
proc split_slew_nets {} {
  set block [ord::get_db_block]
  # The nets are gathered first, since a pin that a buffer takes over is on a new net.
  set nets {}
  foreach name [slew_violators] {
    set db_net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
    if {[$db_net getSigType] ne "CLOCK"} {
      dict set nets [$db_net getName] $db_net
    }
  }
  set split 0
  dict for {net_name db_net} $nets {
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
    lassign [$driver getAvgXY] - dx dy
    set loads {}
    set far 0
    foreach iterm [$db_net getITerms] {
      if {$iterm eq $driver} continue
      lassign [$iterm getAvgXY] - x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      lappend loads [list $iterm $x $y $distance]
      set far [expr {max($far, $distance)}]
    }
    set moved {}
    set sx 0
    set sy 0
    foreach load $loads {
      lassign $load iterm x y distance
      if {$distance > $far / 3.0} {
        lappend moved [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
    }
    if {![llength $moved]} continue
    set dbu [$block getDbUnitsPerMicron]
    set bx [expr {($dx + 0.45 * ($sx / [llength $moved] - $dx)) / double($dbu)}]
    set by [expr {($dy + 0.45 * ($sy / [llength $moved] - $dy)) / double($dbu)}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $moved -location [list $bx $by] \
      -buffer_name fix_slew_buf_$split -net_name fix_slew_net_$split
    puts [format "fix: net %s, %.0f um from its driver, %d of %d loads behind fix_slew_buf_%d at (%.1f, %.1f)" \
      [$db_net getName] [expr {$far / double($dbu)}] [llength $moved] [llength $loads] $split $bx $by]
    incr split
  }
  puts "fix: $split nets split by a buffer"
}

# ROUND START
# Fill comes out so that new and larger cells find room, and the incremental global route starts before the
# netlist changes, so that it sees every net that they touch.
remove_fillers
global_route -start_incremental
set before [net_signatures]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [footprint [$inst getMaster]]
}

# CLOCK PINS
# The slew at a register's clock pin at one corner, the worse of its two edges. Sign-off reads the same pins.
proc clock_slew {pin corner} {
  set worst 0.0
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set worst [expr {max($worst, [$vertex slew_scenes_string $edge [sta::find_scenes $corner] max 0 3])}]
  }
  return $worst
}

proc clock_sinks {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set clock_net [get_nets -quiet [$net getName]]
    if {$clock_net eq ""} {
      error "fix: clock net [$net getName] is not in the timer's netlist"
    }
    foreach pin [get_pins -of_objects $clock_net -filter "direction==input"] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc report_clock_slew {corner limit} {
  set over {}
  set worst 0.0
  foreach pin [clock_sinks] {
    set slew [clock_slew $pin $corner]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      lappend over [get_full_name $pin]
      puts [format "fix: clock pin %s %.1f ps at %s" [get_full_name $pin] $slew $corner]
    }
  }
  puts [format "fix: clock pins at %s, worst %.1f ps, %d over %.0f ps" $corner $worst [llength $over] $limit]
  return $over
}

# Sign-off holds every clock pin to 60 ps at the typical corner. Run top-resist read 85.1 ps on 13 sinks of one
# leaf, clkbuf_leaf_54_core_clk_regs, which drives the clock pin of a 256x128 SRAM (25 fF, 10 um away) with 24
# registers. Taken off that leaf, the SRAM leaves the registers at 33 ps. So an SRAM on a leaf with a pin over the
# limit gets a buffer of its own, of the leaf's cell, fed from the leaf's input beside it.
set clock_slew_limit 60.0
set split 0
foreach name [report_clock_slew tt $clock_slew_limit] {
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set leaf [$driver getInst]
  if {[$leaf findITerm A] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set input [[$leaf findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_sram_$split]
    set clock_net [odb::dbNet_create $block clknet_sram_$split]
    $clock_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $clock_net
    [$buffer findITerm Y] connect $clock_net
    [$buffer findITerm A] connect $input
    $buffer setLocation [[$leaf getBBox] xMin] [[$leaf getBBox] yMin]
    $buffer setPlacementStatus PLACED
    puts "fix: [$inst getName] clocked by [$buffer getName] off [$leaf getName]"
    incr split
  }
}

# REPAIR
# Vt swaps keep a cell's layout, so setup is repaired by them alone. Margins are small here, since these are the
# wires that sign-off extracts.
set fix_margin 2
repair_timing -setup -sequence vt_swap -setup_margin $fix_margin -skip_last_gasp
upsize_slew_drivers 4
repair_design
upsize_slew_drivers 4
split_slew_nets
repair_timing -hold -hold_margin $fix_margin
repair_design
upsize_slew_drivers 4
repair_timing -setup -sequence vt_swap -setup_margin $fix_margin -skip_last_gasp
report_clock_slew tt $clock_slew_limit

# LEGALIZATION
# As in the ECO, the cells that the round left in place are locked while the new and resized ones are legalized.
set locked {}
set moved 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [footprint [$inst getMaster]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    incr moved
  }
}
puts "fix: [llength $locked] cells locked, $moved new or resized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set fill {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill
check_placement -verbose
global_connect

# WIRES
set after [net_signatures]
set changed {}
foreach name [dict keys $after] {
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  lappend changed [$block findNet $name]
}
set changed_names {}
foreach net $changed {
  lappend changed_names [$net getName]
}
puts "fix: [llength $changed] nets changed, wires of [take_up_wires $changed_names] taken up"
# The ECO's incremental route put its repeaters' nets on M2 and M3 round the tiles, up to 220 um for a 124 um
# span, where they read up to 494 ps of slew. The changed nets are routed here with the layers' resistance weighed.
global_route -end_incremental -resistance_aware -allow_congestion \
  -congestion_report_file $block_dir/reports/7_fix_congestion.rpt

if {[info exists ::env(FIX_DRY_RUN)]} {
  save_stage $block_dir/7_fix_unrouted.odb
  exit
}

# ROUTE
# A round that changed no net keeps the ECO's wires, which sign-off's routing check judges. The count is of the
# changed nets, not of the wires taken up: in the release build every net that the ECO changed had lost its
# wires before the ECO came to take them up.
if {[llength $changed]} {
  # A pin that the ECO's route found without access (DRT-1231) had met every detailed route of the routed top in
  # a new session (runs/release-1.0), so its cell's nets are routed again here before the router meets it.
  if {[llength [set carried [noted_pins eco]]]} {
    set nets [cell_nets $carried]
    puts "fix: pins that the ECO's route noted without access: [join $carried {, }]; wires of\
      [take_up_wires $nets] of their cells' [llength $nets] nets taken up"
  }
  set started [clock seconds]
  reroute_detailed fix -output_drc $block_dir/reports/7_fix_drc.rpt -droute_end_iter 64 -verbose 1
  if {![string is integer -strict [set violations [detailed_route_num_drvs]]]} {
    error "the round's detailed route gave no violation count"
  }
  puts [format "fix: detailed route took %.1f minutes, %d violations left" \
    [expr {([clock seconds] - $started) / 60.0}] $violations]
}

# CHECKS
check_supplies
check_macros
check_vt_share $slvt_limit
save_stage $block_dir/7_fix.odb

extract_wires $block_dir/7_fix.spef
read_timing
check_constraints
report_stage 7_fix
report_clock_slew tt $clock_slew_limit
