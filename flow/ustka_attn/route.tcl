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
detailed_route -output_drc $block_dir/reports/7_route_drc.rpt -droute_end_iter 64 -verbose 1
# Violations that the router leaves are the ECO stage's to clear, so the database is kept.
if {![string is integer -strict [set violations [detailed_route_num_drvs]]]} {
  error "detailed route gave no violation count"
}
puts "detailed route left $violations violations"

check_supplies
save_stage $block_dir/7_route.odb
