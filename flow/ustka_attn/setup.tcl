set design ustka_attn
set block_dir build/$design
if {[info exists ::env(BLOCK_DIR)]} {
  set block_dir $::env(BLOCK_DIR)
}
set func_sdc constraints/ustka_attn.func.sdc

# MACROS
# The tile is read as a hardened block from its own build, with the view names that its flow writes.
# TILE_VIEWS points at another folder of the same layout.
set tile_views build/attn_tile
if {[info exists ::env(TILE_VIEWS)]} {
  set tile_views $::env(TILE_VIEWS)
}
set macro_lefs [list \
  $::flow_platform/lef/fakeram_256x128.lef \
  $::flow_platform/lef/fakeram7_256x32.lef \
  $tile_views/attn_tile.lef]

set tile_view_names {ss slow tt typical ff fast}

proc read_macro_libraries {corners} {
  foreach corner $corners {
    set view [dict get $::tile_view_names $corner]
    read_liberty -corner $corner $::flow_lib_dir/fakeram_256x128.lib
    read_liberty -corner $corner $::flow_lib_dir/fakeram7_256x32.lib
    read_liberty -corner $corner $::tile_views/attn_tile_$view.lib
  }
}

# FLOORPLAN
# Every size follows the partition plan's floorplan, and the die is built around the tile outline.
set tile_channel 12.0        ;# between tiles, and between the two rows of a half
set outer_south_channel 3.0  ;# row 0 closes up so that tile 15 clears the keep-out
set logic_band 12.0
set sram_band 88.0
set die_margin 5.0
set core_margin 1.08
set keepout_size 30.0
set pair_channel 20.0        ;# the pin edges of a 256x128 pair face each other across it
set table_channel 12.0
set pair_gap 4.0
set macro_halo 2.0
set west_pin_layer M4
set north_pin_layer M5
set pin_depth 0.48

# SCAN
# Chains 0 to 7 leave the last tile of their pair of lanes and run through a share of the top's core_clk flops.
# Chain 8 holds the ring_clk flops alone.
set scan_enable scan_en
set core_chains 8
set ring_chain 8

# PLACEMENT
set place_density 0.45

# CLOCK TREE
set clock_buffer BUFx12_ASAP7_75t_L

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
# Global routing holds back a tenth of every layer. At 0.15 the top with the decoded normalizer select had not
# cleared its overflow after 30 extra iterations (45 minutes, run top-route), while 0.10 cleared it in 16 extra
# iterations (16 minutes).
set layer_adjustment 0.10

# REPAIR
# Flat timing read hold into the tiles at most 11.3 ps worse than the tiles' views on the lanes whose clock the
# top delivers cleanly (run top-grid), so the top repairs hold with 12 ps of margin.
set hold_margin 12
set slvt_limit 35

# TARGETS
set tile_utilization_target 0.58
set max_tile_channel 12.0
set scan_chains 9
