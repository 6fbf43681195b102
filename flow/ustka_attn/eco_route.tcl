source flow/lib/flow.tcl
source flow/ustka_attn/setup.tcl
source flow/ustka_attn/reroute.tcl

# The ECO's route, in a session of its own: the nets whose wires the ECO took up are routed, and every other
# wire of the route stage is kept. Should the incremental route not close, the nets at its violations are routed
# once more, and should that not close either, the top is routed again in full.
open_stage $block_dir/7_eco_placed.odb {ss ff}
read_macro_libraries {ss ff}
set_flow_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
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

proc read_timing {} {
  set ::clock_tree_built 1
  read_constraints $::func_sdc
  read_constraints [file rootname $::func_sdc].scan.sdc
  free_scan_enable $::scan_enable
}

proc route_count {what} {
  if {![string is integer -strict [set violations [detailed_route_num_drvs]]]} {
    error "the ECO's $what gave no violation count"
  }
  return $violations
}

# Signal nets of two or more pins without wires: those that the ECO took up.
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

# ROUTE
# Any detailed route of the routed top takes about as long as a full route, even with nothing changed
# (runs/eco-route.rst), so an ECO that took up no wires keeps the route stage's as they are, and sign-off's routing
# check judges them.
set unrouted [unrouted_nets]
puts "eco: $unrouted signal nets without wires"
if {$unrouted} {
  set started [clock seconds]
  reroute_detailed eco -output_drc $block_dir/reports/7_eco_drc.rpt -droute_end_iter 24 -verbose 1
  set violations [route_count "detailed route"]
  puts [format "eco: incremental detailed route took %.1f minutes, %d violations left" \
    [expr {([clock seconds] - $started) / 60.0}] $violations]
} else {
  lassign [report_nets $block_dir/reports/7_route_drc.rpt] violations -
  puts "eco: no net to route, the route stage's wires are kept with its $violations violations"
}

if {$violations} {
  lassign [report_nets $block_dir/reports/7_eco_drc.rpt] markers marked
  puts "eco: wires of [take_up_wires $marked] nets at $markers violations taken up"
  set started [clock seconds]
  reroute_detailed eco -output_drc $block_dir/reports/7_eco_drc.rpt -droute_end_iter 24 -verbose 1
  set violations [route_count "second detailed route"]
  puts [format "eco: second incremental detailed route took %.1f minutes, %d violations left" \
    [expr {([clock seconds] - $started) / 60.0}] $violations]
}
# The fallback, as the ECO routed up to run top-resist: every signal wire is taken up.
if {$violations} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend names [$net getName]
    }
  }
  puts "eco: wires of [take_up_wires $names] nets taken up for a full route"
  set started [clock seconds]
  reroute_detailed eco -output_drc $block_dir/reports/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [route_count "full detailed route"]
  puts [format "eco: full detailed route took %.1f minutes" [expr {([clock seconds] - $started) / 60.0}]]
}
# The database is kept whatever the count, and sign-off's routing check judges it.
puts "eco: detailed route left $violations violations"

# CHECKS
check_supplies
check_macros
check_vt_share $slvt_limit
save_stage $block_dir/7_eco.odb

# Timing after the round, on the new wires. Extraction comes after the save, since it takes the router's
# patches out of the wires.
extract_wires $block_dir/7_eco.spef
read_timing
check_constraints
report_stage 7_eco
