source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/ustka_attn/setup.tcl
source flow/ustka_attn/scan.tcl

open_stage $block_dir/3_pdn.odb {ss}
read_macro_libraries {ss}
read_constraints $func_sdc
free_scan_enable $scan_enable
set_flow_rc
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
# Synthesis buffers are removed so that the placer's timing repair sees bare nets.
remove_buffers
global_placement -timing_driven -density $place_density

# SCAN CHAINS
scan_stitch_top $core_chains $ring_chain

# REPAIR
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_vt_swap
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CHECKS
check_constraints
check_supplies
check_macros
check_vt_share $slvt_limit

report_stage 4_place
save_stage $block_dir/4_place.odb
