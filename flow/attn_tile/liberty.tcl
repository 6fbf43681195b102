source flow/lib/flow.tcl
source flow/attn_tile/setup.tcl

# One corner per session. With several loaded, every view gets the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set role [dict get {ss slow tt typical ff fast} $corner]
set view_dir $block_dir
open_stage $block_dir/8_final.odb [list $corner]
set ::clock_tree_built 1
read_constraints $view_dir/$design.model.sdc
read_spef $view_dir/$design.spef
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$role $view_dir/${design}_$role.lib
