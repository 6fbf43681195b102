source flow/lib/flow.tcl
source flow/ustka_attn/setup.tcl
set slew_stage final
source flow/ustka_attn/slew.tcl

open_stage $block_dir/7_fix.odb {ss ff tt}
read_macro_libraries {ss ff tt}
set_flow_dont_use

# SLEW ON THE ROUTED WIRES
# The post-route round repairs slew on the ECO's wires and then routes the nets that it changed, so its own
# route can leave pins over the limit: nine at SS in run top-split. The drivers of those that are left are swapped
# to their SLVT twins, which changes no wire, on the round's extracted wires. A swap speeds its paths up, so if hold
# at any corner ends worse than it was and below zero, the swaps are put back and the stage says so.
foreach corner {ss ff tt} {
  read_spef -corner $corner $block_dir/7_fix.spef
}
set ::clock_tree_built 1
read_constraints $func_sdc
read_constraints [file rootname $func_sdc].scan.sdc
free_scan_enable $scan_enable
proc worst_slacks {} {
  set slacks {}
  foreach corner {ss ff tt} {
    set scene [sta::find_scene $corner]
    dict set slacks $corner [list [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  return $slacks
}
set before [worst_slacks]
set swapped [swap_slew_drivers_vt 3]
if {[llength $swapped]} {
  set after [worst_slacks]
  set worse {}
  foreach corner {ss ff tt} {
    lassign [dict get $before $corner] setup_before hold_before
    lassign [dict get $after $corner] setup_after hold_after
    puts [format "final: %s setup %.1f to %.1f ps, hold %.1f to %.1f ps" $corner $setup_before $setup_after \
      $hold_before $hold_after]
    if {$hold_after < min(0.0, $hold_before) || $setup_after < min(0.0, $setup_before)} {
      lappend worse $corner
    }
  }
  if {[llength $worse]} {
    foreach entry $swapped {
      lassign $entry name cell lib_cell
      replace_cell $cell $lib_cell
    }
    puts "final: the [llength $swapped] SLVT swaps made timing worse at [join $worse {, }] and were put back"
  }
  foreach entry $swapped {
    lassign $entry name cell lib_cell
    puts "final: $name [get_name [get_lib_cells -of_objects $cell]], was [get_name $lib_cell]"
  }
}
puts "final: [sta::max_slew_violation_count] pins over the slew limit on the round's extracted wires"
check_vt_share $slvt_limit

# CHECKS
check_placement -verbose
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $block_dir/8_final.odb
write_def $block_dir/8_final.def

# NETLIST AND PARASITICS FOR FLAT TIMING
# Extraction drops the router's patches, so it comes after the database and the DEF are written.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $block_dir/$design.v
# The technology LEF gives the cuts no resistance, so extraction would leave every via out. They get the
# platform's figures from its setRC.tcl, and V9 that of V8.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::flow_platform/rcx_patterns.rules
write_spef $block_dir/$design.spef
