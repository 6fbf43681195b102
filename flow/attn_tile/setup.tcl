set design attn_tile
set block_dir $::env(BLOCK_DIR)
set func_sdc constraints/attn_tile.func.sdc

# FLOORPLAN
set utilization 0.58            ;# cells with their scan twins, over the core
set aspect 1.35                 ;# width over height, the wide side faces the spine
set core_margin 1.08
set pin_layer M5
set pin_depth 0.48

# SCAN
set scan_enable scan_en
set scan_inputs {scan_in[0] scan_in[1]}
set scan_outputs {scan_out[0] scan_out[1]}

# PLACEMENT
set place_density 0.66

# CLOCK TREE
set clock_buffer BUFx12_ASAP7_75t_L

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6

# REPAIR
# Hold inside a tile reads 4 to 6 ps worse in flat timing than alone. A margin of 8 ps left +4.5 ps at the fast
# corner in sign-off (run tile-main), so the margin is 16.
set hold_margin 16
set slvt_limit 35
