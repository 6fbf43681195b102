source flow/lib/flow.tcl
source flow/attn_tile/setup.tcl

open_stage $block_dir/8_final.odb {ss}
set view_dir $block_dir

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

# LAYOUT
file copy -force $block_dir/8_final.gds $view_dir/$design.gds

# NETLIST
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $view_dir/$design.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::flow_platform/rcx_patterns.rules
write_spef $view_dir/$design.spef

# CONSTRAINTS
# The views are timed without the SDC's input drivers: write_timing_model would count the clock port's driver
# into every arc.
file copy -force $func_sdc $view_dir/$design.sdc
set stream [open $func_sdc]
set lines [split [read $stream] \n]
close $stream
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  error "$func_sdc has no set_driving_cell to leave out"
}
set stream [open $view_dir/$design.model.sdc w]
puts -nonewline $stream [join $kept \n]
close $stream
