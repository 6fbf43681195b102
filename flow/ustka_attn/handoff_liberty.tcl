source flow/lib/flow.tcl
source flow/ustka_attn/setup.tcl

# One corner per session, with only its own libraries, as for the tile's views.
set corner $::env(VIEW_CORNER)
set role [dict get {ss slow tt typical ff fast} $corner]
set view_dir $::env(HANDOFF_VIEW_DIR)
file mkdir $view_dir
open_stage $block_dir/8_final.odb [list $corner]
read_macro_libraries [list $corner]

# CONSTRAINTS
# The functional mode as sign-off reads it, without the input drivers: write_timing_model would count the clock
# ports' drivers into every arc. The inputs are then timed at an ideal transition.
set lines {}
foreach sdc [list $func_sdc [file rootname $func_sdc].scan.sdc] {
  set stream [open $sdc]
  lappend lines {*}[split [read $stream] \n]
  close $stream
}
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  error "$func_sdc has no set_driving_cell to leave out"
}
set model_sdc $view_dir/$design.model_$role.sdc
set stream [open $model_sdc w]
puts -nonewline $stream [join $kept \n]
close $stream
set ::clock_tree_built 1
read_constraints $model_sdc
file delete $model_sdc
read_spef $block_dir/$design.spef
set_clock_latency -source 0 [all_clocks]

# INPUT TRANSITION
set slews {}
foreach port [get_ports -quiet *] {
  if {[get_property $port direction] ne "input"} continue
  foreach rise_fall {rise fall} {
    lappend slews [get_property $port slew_max_$rise_fall]
  }
}
puts [format "liberty: input ports at %.1f to %.1f ps transition" [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews]]

write_timing_model -library_name ${design}_$role $view_dir/${design}_$role.lib
puts "liberty: written $view_dir/${design}_$role.lib"
