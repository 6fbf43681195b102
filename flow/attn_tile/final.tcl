source flow/lib/flow.tcl
source flow/attn_tile/setup.tcl

open_stage $block_dir/7_route.odb {ss}

# CHECKS
check_placement -verbose
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $block_dir/8_final.odb
write_def $block_dir/8_final.def
