source flow/lib/flow.tcl
source flow/attn_tile/setup.tcl

# Early views come from the placed tile, so that CI can floorplan the top before the tile is routed.
# They have no layout, netlist or parasitics.
set early [expr {[info exists ::env(VIEW_EARLY)] && $::env(VIEW_EARLY)}]
set view_dir [expr {$early ? "$block_dir/early" : $block_dir}]
file mkdir $view_dir
open_stage [expr {$early ? "$block_dir/4_place.odb" : "$block_dir/8_final.odb"}] {ss}

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

if {!$early} {
  # LAYOUT
  file copy -force $block_dir/8_final.gds $view_dir/$design.gds

  # NETLIST
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $view_dir/$design.v

  # PARASITICS
  # The technology LEF gives the cuts no resistance, so extraction would leave every via out. They get the
  # platform's figures from its setRC.tcl, and V9 that of V8.
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::flow_platform/rcx_patterns.rules
  write_spef $view_dir/$design.spef
}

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
