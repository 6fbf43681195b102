source flow/lib/flow.tcl
source flow/ustka_attn/setup.tcl
source flow/ustka_attn/reroute.tcl

# ECO on the routed top: timing is read on extracted wires, setup and hold misses are repaired, and only the nets
# whose pins changed or moved are routed again. The round also clears what detailed routing left.
open_stage $block_dir/7_route.odb {ss ff}
read_macro_libraries {ss ff}
set_flow_rc
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
file mkdir $block_dir/reports

# The technology LEF gives the cuts no resistance, so extraction would leave every via out. They get the
# platform's figures from its setRC.tcl, and V9 that of V8. The extracted wires are read into each corner.
proc extract_wires {spef} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::flow_platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

# From the ECO onward, the functional mode's exceptions for the scan inputs are read as well.
proc read_timing {} {
  set ::clock_tree_built 1
  read_constraints $::func_sdc
  read_constraints [file rootname $::func_sdc].scan.sdc
  free_scan_enable $::scan_enable
}

# The signal nets that a router report names, from its "srcs:" lines (one marker a violation, each with its
# sources). A report whose markers do not each have one line of sources is an error.
proc report_nets {report} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set markers [regexp -all -line {^\s*violation type:} $text]
  set names {}
  foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach token [regexp -all -inline {\S+} $sources] {
      if {[string match net:* $token]} {
        # The report writes a name as the database holds it, bus brackets escaped.
        set name [string range $token 4 end]
        if {[set net [[ord::get_db_block] findNet $name]] eq "NULL"} {
          error "$report names net $name, which the database does not have"
        }
        if {[$net getSigType] ni {POWER GROUND}} {
          dict set names $name 1
        }
      }
    }
  }
  set sourced [regexp -all -line {^\s*srcs:} $text]
  if {$sourced != $markers} {
    error "$report has $markers violations and $sourced lists of sources"
  }
  if {$markers && ![dict size $names]} {
    puts "eco: the $markers violations in $report name no signal net"
  }
  return [list $markers [dict keys $names]]
}

# The route stage's violations, from its report. Their nets' wires are taken up with the ECO's changed nets.
lassign [report_nets $block_dir/reports/7_route_drc.rpt] route_violations route_violation_nets
puts "eco: the route stage left $route_violations violations on [llength $route_violation_nets] signal nets"

# The route stage's own SPEF, since extraction here would take the router's patches out of the wires that stay.
foreach corner {ss ff} {
  read_spef -corner $corner $block_dir/7_route.spef
}
read_timing
report_stage 7_eco_before

# CONNECTIVITY
# Each signal net's pins with their cells' masters and places, so that the nets that the repair touches can be
# found and their wires taken up.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# SLEW ON ROUTED WIRES
# repair_design models a net by its Steiner tree, so it does not see slew that comes from a routed detour. At the
# end of run top-resist's global route, 219 nets stayed over the limit after it had "repaired" them: the K/V and
# query stations' last inverter (INVx1) drives two tiles of a column, 87 um apart across the lower tile, and read
# 501 ps on global-route wires against 234 ps on the Steiner estimate. Each driver of a pin still over the limit on
# the extracted wires is given the next larger cell of its function and Vt, pass by pass, until none is left or
# no driver can grow. Clock nets, the tree's own, and macro outputs are left alone.
proc slew_violators {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set text [utl::redirectStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)\s*$} $line -> name]} {
      lappend pins $name
    } elseif {[string match *VIOLATED* $line]} {
      error "eco: unparsed slew report line '$line'"
    }
  }
  return $pins
}

# ASAP7 names a cell by function, drive and Vt (INVx1_ASAP7_75t_L), so the larger cells of a function are those of
# the same library whose names differ only in the drive.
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
      error "eco: the timer counts $count slew violations and its report lists [llength $pins]"
    }
    if {!$count} break
    set drivers {}
    foreach name $pins {
      set pin [get_pins $name]
      set net [get_nets -of_objects $pin]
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
    puts "eco: slew pass $pass, $count pins over the limit, [dict size $drivers] drivers, $grown given a larger cell"
    incr resized $grown
    if {!$grown} break
  }
  puts "eco: [sta::max_slew_violation_count] pins over the slew limit after $resized resizes"
}

# REPAIR
remove_fillers
global_route -start_incremental
set before [net_signatures]
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_design
upsize_slew_drivers 4
repair_timing -setup -hold -hold_margin $hold_margin -skip_vt_swap

# Hold buffers on long nets left 435 pins over the slew limit at SS, worst 591.6 ps at a hold buffer's input
# (run top-grid), so slew and capacitance are repaired again after hold, and the drivers of what is left grow.
repair_design
upsize_slew_drivers 4


# LEGALIZATION
# Cells that the repair left as they were are locked while the new and resized ones are legalized. Left free,
# the untouched cells moved by half a micron on average, and 11,552 nets needed new wires (run top-route).
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] cells locked for legalization"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set after [net_signatures]
set touched 0
foreach name [dict keys $after] {
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  incr touched
}
puts "eco: $touched nets changed or moved"
# Overflow left here, around the SRAM inputs, is for detailed routing to clear.
global_route -end_incremental -allow_congestion -congestion_report_file $block_dir/reports/7_eco_congestion.rpt

# FILL
# As in the route stage, decaps go in before the wires, and each Vt has its own fill.
set fill {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill
check_placement -verbose
global_connect

# ROUTE
# Only the changed nets' wires are taken up. Every earlier trial of this, from run top-remap on, had extracted
# the routed top first in the same session, and extraction takes the router's patches out of the wires: the
# detailed route then found a violation at every patch (484,265 in the first tenth of the die, against 22 on
# the same database unextracted, run top-fix). The ECO used to take up every wire and route the top again in
# full (117.5 minutes in run top-resist), which gave back the setup and hold that its repair had won.
set ripped 0
foreach name [dict keys $after] {
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  if {[set wire [[[ord::get_db_block] findNet $name] getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
    incr ripped
  }
}
puts "eco: wires of $ripped changed nets taken up"
# The nets at the route stage's violations are routed again too (a violation that the route stage's last
# passes could not mend was seen to hold for 38 passes in run top-resist).
set ripped_marked 0
foreach name $route_violation_nets {
  if {[set wire [[[ord::get_db_block] findNet $name] getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
    incr ripped_marked
  }
}
puts "eco: wires of $ripped_marked nets at the route stage's violations taken up"
set started [clock seconds]
reroute_detailed eco -output_drc $block_dir/reports/7_eco_drc.rpt -droute_end_iter 24 -verbose 1
if {![string is integer -strict [set violations [detailed_route_num_drvs]]]} {
  error "the ECO's detailed route gave no violation count"
}
puts [format "eco: incremental detailed route took %.1f minutes, %d violations left" \
  [expr {([clock seconds] - $started) / 60.0}] $violations]

# Should the incremental route not close, the wires of the nets at its violations are taken up and routed
# once more, as for a pin without access (DRT-1231) on untouched nets.
if {$violations} {
  lassign [report_nets $block_dir/reports/7_eco_drc.rpt] markers marked
  set destroyed 0
  foreach name $marked {
    if {[set wire [[[ord::get_db_block] findNet $name] getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed nets at $markers violations taken up"
  set started [clock seconds]
  reroute_detailed eco -output_drc $block_dir/reports/7_eco_drc.rpt -droute_end_iter 24 -verbose 1
  if {![string is integer -strict [set violations [detailed_route_num_drvs]]]} {
    error "the ECO's detailed route gave no violation count"
  }
  puts [format "eco: second incremental detailed route took %.1f minutes, %d violations left" \
    [expr {([clock seconds] - $started) / 60.0}] $violations]
}
# Should that not close either, every signal wire is taken up and the top is routed again in full, as the ECO
# did up to run top-resist.
if {$violations} {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed nets taken up for a full route"
  set started [clock seconds]
  reroute_detailed eco -output_drc $block_dir/reports/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
  if {![string is integer -strict [set violations [detailed_route_num_drvs]]]} {
    error "the ECO's detailed route gave no violation count"
  }
  puts [format "eco: full detailed route took %.1f minutes" [expr {([clock seconds] - $started) / 60.0}]]
}
# The database is kept whatever the count, and sign-off's routing check judges it.
puts "eco: detailed route left $violations violations"

# CHECKS
check_supplies
check_macros
check_vt_share $slvt_limit
save_stage $block_dir/7_eco.odb

# Timing after the round, on the new wires.
extract_wires $block_dir/7_eco.spef
read_timing
check_constraints
report_stage 7_eco
