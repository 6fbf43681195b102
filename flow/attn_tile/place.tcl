source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/attn_tile/setup.tcl

open_stage $block_dir/3_pdn.odb {ss}
read_constraints $func_sdc
free_scan_enable $scan_enable
set_flow_rc
set_flow_dont_use

# GLOBAL PLACEMENT
# Synthesis buffers are removed so that the placer's timing repair sees bare nets.
remove_buffers
global_placement -timing_driven -density $place_density

# SCAN CHAINS
scan_stitch $scan_inputs $scan_outputs

# REPAIR
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CHECKS
check_constraints
check_supplies
check_macros

report_stage 4_place
save_stage $block_dir/4_place.odb
