source flow/lib/flow.tcl
source flow/ustka_attn/setup.tcl
set slew_stage groute
source flow/ustka_attn/slew.tcl

open_stage $block_dir/5_cts.odb {ss ff}
read_macro_libraries {ss ff}
set_flow_rc
set_flow_dont_use

# CLOCKS
# Global routing takes as clock nets, for the clock layers and the tree's non-default rule, only the nets of
# clocks that the timer knows. Without them it found no clock net and routed the tree as signals: a tile's
# clock pin then read 800 ps of slew at FF (run top-route). The SDC is read in full only after the wires are
# estimated (below), so its clocks are defined here first, from its own create_clock lines.
set stream [open $func_sdc]
set clocks [lsearch -all -inline -regexp [split [read $stream] \n] {^\s*create_clock\s}]
close $stream
if {![llength $clocks]} {
  error "$func_sdc defines no clock"
}
foreach line $clocks {
  eval $line
}

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
# The router weighs each layer's resistance. Without it, the tiles' clock nets were routed in steps on M2, M3
# and M6 around the congested logic bands, tile 1's over some 300 um, and the first estimate read setup -562.3
# ps at SS and hold -21.7 ps at FF; with it, -124.1 ps and -7.3 ps, no tile among the worst hold paths, and 4%
# less wire, for 46 minutes of routing in place of 34 (run top-query, trial G).
global_route -congestion_iterations 30 -congestion_report_file $block_dir/reports/6_congestion.rpt -verbose \
  -resistance_aware

# TIMING
# From here on the functional mode's exceptions for the scan inputs are read as well. Without them, setup repair
# chased scan_in[7] into tile 14 at -115 ps, a path that the mode never uses (run top-grid).
# The port budgets count from the register whose clock arrival is nearest the mean, which the SDC picks when it
# is read. Read before the wires were estimated, it picked another register, and hold repair then chased 1,358
# endpoints from -267 ps, so the SDC is read after the estimate.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints $func_sdc
read_constraints [file rootname $func_sdc].scan.sdc
free_scan_enable $scan_enable
report_stage 6_groute_before

# REPAIR
# Placement wires left the select registers of the gather and the K/V broadcast with weak drivers: on
# global-route wires the gather read -197.4 ps with 437 ps of slew at a select flop, and hold into the tiles
# -109.9 ps at FF (run top-remap). Slew, setup and hold are repaired again here, and only the nets that the
# repair changed are routed again.
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $block_dir/reports/6_congestion_design.rpt
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing -setup -hold -hold_margin $hold_margin -skip_vt_swap
# Hold buffers on long nets break the slew limit (435 pins at SS after run top-grid's ECO), so every round
# ends with slew and capacitance repair.
repair_design
detailed_placement
save_stage $block_dir/6_groute_repaired.odb

# The hold buffers crowd the SRAM inputs, where the incremental route could not clear its overflow
# (GRT-0116), so the design is routed again in full.
global_route -end_incremental -allow_congestion
global_route -congestion_iterations 30 -congestion_report_file $block_dir/reports/6_congestion.rpt -verbose \
  -resistance_aware
estimate_parasitics -global_routing
read_constraints $func_sdc
read_constraints [file rootname $func_sdc].scan.sdc
free_scan_enable $scan_enable
report_stage 6_groute_rerouted

# The full route moves the clock wires too. After it, hold at FF read -76.1 ps where the repair had left +10, and
# setup -74.0 ps (run top-remap), so a second, smaller round repairs on the new wires and routes only its own
# nets again.
# repair_design models a net by its Steiner tree and leaves the slew of a routed detour: at the end of the release
# build's global route, its last call found 209 pins over the limit on global-route wires and changed no cell for
# them (runs/release-1.0.rst), and the route stage left 354. So the drivers of what it leaves grow, and a net that
# stays over the limit with its largest driver is split by a buffer toward its far loads, as in the post-route
# round, before hold is repaired.
global_route -start_incremental
repair_design
upsize_slew_drivers 4
split_slew_nets
repair_design
repair_timing -setup -hold -hold_margin $hold_margin -skip_vt_swap
repair_design
upsize_slew_drivers 4
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $block_dir/reports/6_congestion_second.rpt
estimate_parasitics -global_routing
puts "groute: [sta::max_slew_violation_count] pins over the slew limit on global-route wires"

# CHECKS
check_placement -verbose
check_constraints
check_supplies
check_macros
check_vt_share $slvt_limit

report_stage 6_groute
save_stage $block_dir/6_groute.odb
