source flow/lib/flow.tcl
source flow/ustka_attn/setup.tcl

open_stage $block_dir/6_groute.odb {ss ff}
read_macro_libraries {ss ff}
set_flow_rc
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $func_sdc
free_scan_enable $scan_enable

# FILL
# Decaps go in first, since their M1 shapes could break spacing to wires routed before them. Each Vt has its
# own fill, to match the implant of the cells beside it.
set fill {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill
check_placement -verbose
global_connect

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
# The route runs to the router's own end. It stopped after ten passes while the ECO took up what it left, but any
# detailed route of the routed top after a change takes about as long as a full route (runs/eco-route.rst), so
# the ECO is to find nothing left to route. In run top-resist the eleventh to fifty-second passes took 32 minutes,
# from 55 violations to 1, on a tile-edge strip that the floorplan now obstructs.
detailed_route -output_drc $block_dir/reports/7_route_drc.rpt -verbose 1
# Violations that the router leaves are the ECO stage's to clear, so the database is kept.
if {![string is integer -strict [set violations [detailed_route_num_drvs]]]} {
  error "detailed route gave no violation count"
}
puts "detailed route left $violations violations"

check_supplies
save_stage $block_dir/7_route.odb

# PARASITICS
# Extraction takes the router's patches out of the wires, so it comes after the database is saved, and the ECO
# reads the SPEF. The cuts get the platform's resistances, and V9 that of V8.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::flow_platform/rcx_patterns.rules
write_spef $block_dir/7_route.spef
