source flow/lib/flow.tcl
source flow/attn_tile/setup.tcl

# Early views come from the placed tile, so that CI can floorplan the top before the tile is routed.
# They have no layout, netlist or parasitics.
set early [expr {[info exists ::env(VIEW_EARLY)] && $::env(VIEW_EARLY)}]
set view_dir [expr {$early ? "$block_dir/early" : $block_dir}]
file mkdir $view_dir
open_stage [expr {$early ? "$block_dir/4_place.odb" : "$block_dir/8_final.odb"}] {ss}

# ABSTRACT
# M1 to M5 are blocked whole. On M6, which holds the supply straps and a few hundred microns of signal wire, only
# the drawn shapes are blocked, so that the top can route across the tile rows on M6 rather than only in the
# channels between them.
set plain_lef $view_dir/$design.plain.lef
write_abstract_lef $plain_lef
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

set stream [open $plain_lef]
set plain_lines [split [read $stream] \n]
close $stream
file delete $plain_lef
set drawn_m6 {}
set layer ""
set in_obs 0
foreach line $plain_lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
  } elseif {$in_obs && $layer eq "M6" && [regexp {^\s*RECT\s} $line]} {
    lappend drawn_m6 $line
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    break
  }
}
if {[llength $drawn_m6] == 0} {
  error "the unbloated abstract has no M6 obstruction"
}

set stream [open $view_dir/$design.lef]
set lines [split [read $stream] \n]
close $stream
set kept {}
set layer ""
set in_obs 0
set replaced 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    if {$layer eq "M6"} {
      lappend kept $line {*}$drawn_m6
      incr replaced
      continue
    }
  } elseif {$in_obs && $layer eq "M6" && [regexp {^\s*RECT\s} $line]} {
    continue
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set layer ""
  }
  lappend kept $line
}
if {$replaced != 1} {
  error "the bloated abstract has $replaced M6 obstruction layers, one was expected"
}
set stream [open $view_dir/$design.lef w]
puts -nonewline $stream [join $kept \n]
close $stream
puts "abstract: [llength $drawn_m6] M6 obstruction rectangles"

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
