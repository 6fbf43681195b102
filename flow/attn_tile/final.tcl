source flow/lib/flow.tcl
source flow/attn_tile/setup.tcl

open_stage $block_dir/7_route.odb {ss}

# FILL
# Every row is filled, decaps first, so that the taps and fill meet the layout checks.
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
check_supplies

save_stage $block_dir/8_final.odb
write_def $block_dir/8_final.def
