source flow/lib/flow.tcl
source flow/attn_tile/setup.tcl

open_stage $block_dir/5_cts.odb {ss ff}
set ::clock_tree_built 1
read_constraints $func_sdc
free_scan_enable $scan_enable
set_flow_rc
set_flow_dont_use

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 30 -congestion_report_file $block_dir/reports/6_congestion.rpt

# REPAIR
estimate_parasitics -global_routing
repair_design
repair_timing -setup -hold -hold_margin $hold_margin -skip_vt_swap
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $block_dir/reports/6_congestion_repair.rpt
estimate_parasitics -global_routing

# CHECKS
check_placement -verbose
check_constraints
check_supplies
check_vt_share $slvt_limit

report_stage 6_groute
save_stage $block_dir/6_groute.odb
