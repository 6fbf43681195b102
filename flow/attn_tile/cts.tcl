source flow/lib/flow.tcl
source flow/attn_tile/setup.tcl

open_stage $block_dir/4_place.odb {ss ff}
read_constraints $func_sdc
free_scan_enable $scan_enable
set_flow_rc
set_flow_dont_use

# CLOCK TREE
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable -repair_clock_nets

# The port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_constraints $func_sdc
free_scan_enable $scan_enable
estimate_parasitics -placement
detailed_placement

# REPAIR
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin -skip_vt_swap
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CHECKS
check_constraints
check_supplies
check_vt_share $slvt_limit

report_clock_properties
report_clock_skew
report_stage 5_cts
save_stage $block_dir/5_cts.odb
