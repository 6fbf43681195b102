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

# INPUT SLEW LIMIT
# write_timing_model gives each input pin scalar setup and hold figures, taken at 0 ps of input slew, and no
# max_transition, so neither the top's repairs nor sign-off's electrical check held a tile pin to any slew. On
# build-3's final top, 1,760 of the 6,528 tile input pins read over 320 ps at SS (up to 1,379.9 ps), and flat
# setup missed by 80.9 ps where the views read +33.5 ps (runs/build-3.rst). So every data input of the view
# gets the cell libraries' limit, 320 ps, which the top's slew repairs and sign-off then judge like any cell pin.
set input_slew_limit 320
set lib_file $view_dir/${design}_$role.lib
set stream [open $lib_file]
set lines [split [read $stream] \n]
close $stream
if {![llength [lsearch -all -regexp $lines {^\s*time_unit\s*:\s*"1ps"\s*;}]]} {
  error "liberty: $lib_file does not state a time unit of 1ps"
}
# The data inputs are the design's inputs less its clocks; the view's supply pins are inputs too, and keep none.
set inputs {}
foreach port [all_inputs -no_clocks] {
  dict set inputs [get_full_name $port] 1
}
set limited {}
set kept {}
for {set i 0} {$i < [llength $lines]} {incr i} {
  set line [lindex $lines $i]
  lappend kept $line
  if {$i == 0 || ![regexp {^\s*pin\("([^"]+)"\)\s*\{\s*$} [lindex $lines [expr {$i - 1}]] -> pin]} continue
  if {![regexp {^(\s*)direction : input;\s*$} $line -> indent] || ![dict exists $inputs $pin]} continue
  lappend kept "${indent}max_transition : $input_slew_limit;"
  lappend limited $pin
}
if {[llength [lsort -unique $limited]] != [dict size $inputs]} {
  error "liberty: $lib_file has [llength [lsort -unique $limited]] of the design's [dict size $inputs] data input pins"
}
set stream [open $lib_file w]
puts -nonewline $stream [join $kept \n]
close $stream
puts "liberty: [llength $limited] input pins of $lib_file given max_transition $input_slew_limit ps"
