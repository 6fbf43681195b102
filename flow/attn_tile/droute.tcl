source flow/lib/flow.tcl
source flow/attn_tile/setup.tcl

open_stage $block_dir/6_groute.odb {ss ff}
set ::clock_tree_built 1
read_constraints $func_sdc
free_scan_enable $scan_enable
set_flow_rc

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -bottom_routing_layer M2 -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc $block_dir/reports/7_route_drc.rpt -droute_end_iter 64 -verbose 1
if {![string is integer -strict [set violations [detailed_route_num_drvs]]] || $violations > 0} {
  error "detailed route left $violations violations"
}

check_supplies
save_stage $block_dir/7_route.odb
