source flow/lib/flow.tcl
source flow/ustka_attn/setup.tcl
source flow/ustka_attn/reroute.tcl
set slew_stage fix
source flow/ustka_attn/slew.tcl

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
# Slew misses get SLVT drivers first, which keep their wires, and only what is left is resized or split (see
# swap_slew_drivers_vt in flow/ustka_attn/slew.tcl).
# The round has no repair_design. On build-3's ECO database it stopped with RSZ-0074 ("Failed to build tree from
# global routes for pin 'load_slew3389/Y' and net 'net3389' ... found route to 1 pins, expected 17"), a net that
# the round had not changed, whether it ran after the first Vt swaps or after the resizes; setting the parasitics
# source to placement or detailed routing beforehand, or closing and opening the incremental global route, did
# not help. Without it, in a scratch session on the same database, the swaps, resizes and splits below left no
# pin over the slew, capacitance or fanout limit, with setup +32.5 ps and hold +2.2 ps (runs/build-3.rst).
set fix_margin 2
repair_timing -setup -sequence vt_swap -setup_margin $fix_margin -skip_last_gasp
swap_slew_drivers_vt 3
upsize_slew_drivers 4
split_slew_nets
repair_timing -hold -hold_margin $fix_margin
swap_slew_drivers_vt 3
upsize_slew_drivers 4
repair_timing -setup -sequence vt_swap -setup_margin $fix_margin -skip_last_gasp
puts "fix: after repair, [sta::max_slew_violation_count] pins over the slew limit,\
  [sta::max_capacitance_violation_count] over the capacitance limit, [sta::max_fanout_violation_count] over the\
  fanout limit"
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
