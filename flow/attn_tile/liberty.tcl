source flow/lib/flow.tcl
source flow/attn_tile/setup.tcl

# One corner per session. With several loaded, every view gets the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set role [dict get {ss slow tt typical ff fast} $corner]
set early [expr {[info exists ::env(VIEW_EARLY)] && $::env(VIEW_EARLY)}]
set view_dir [expr {$early ? "$block_dir/early" : $block_dir}]
open_stage [expr {$early ? "$block_dir/4_place.odb" : "$block_dir/8_final.odb"}] [list $corner]
set ::clock_tree_built 1
read_constraints $view_dir/$design.model.sdc
if {$early} {
  estimate_parasitics -placement
} else {
  read_spef $view_dir/$design.spef
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$role $view_dir/${design}_$role.lib
