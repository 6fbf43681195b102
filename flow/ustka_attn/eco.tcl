source flow/lib/flow.tcl
source flow/ustka_attn/setup.tcl
source flow/ustka_attn/reroute.tcl
set slew_stage eco
source flow/ustka_attn/slew.tcl

# ECO on the routed top: timing is read on extracted wires, and slew, setup and hold misses are repaired. The wires
# of the nets that the repair changed and of the nets at the route stage's violations are taken up, and the
# database is saved for the ECO's route (eco_route.tcl), which routes them in a session of its own. The route
# stage's other wires are kept.
open_stage $block_dir/7_route.odb {ss ff}
read_macro_libraries {ss ff}
set_flow_rc
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
file mkdir $block_dir/reports

# From the ECO onward, the functional mode's exceptions for the scan inputs are read as well.
proc read_timing {} {
  set ::clock_tree_built 1
  read_constraints $::func_sdc
  read_constraints [file rootname $::func_sdc].scan.sdc
  free_scan_enable $::scan_enable
}

# The route stage's violations, from its report. Their nets' wires are taken up with the ECO's changed nets.
lassign [report_nets $block_dir/reports/7_route_drc.rpt] route_violations route_violation_nets
puts "eco: the route stage left $route_violations violations on [llength $route_violation_nets] signal nets"

# The route stage's own SPEF, since extraction here would take the router's patches out of the wires that stay.
foreach corner {ss ff} {
  read_spef -corner $corner $block_dir/7_route.spef
}
read_timing
report_stage 7_eco_before

# CONNECTIVITY
# Each signal net's pins with their cells' footprints and places, so that the nets that the repair touches can be
# found and their wires taken up. A cell's Vt flavors share one layout apart from the implant, so a Vt swap leaves
# its wires as they are.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} [$master getName] {} name
  return $name
}

proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [footprint [$inst getMaster]] [$inst getLocation] \
        [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# REPAIR
remove_fillers
global_route -start_incremental
set before [net_signatures]
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [footprint [$inst getMaster]]
}
# Slew misses get SLVT drivers first, which keep their wires, and only what is left is resized (see
# swap_slew_drivers_vt in flow/ustka_attn/slew.tcl).
swap_slew_drivers_vt 3
repair_design
upsize_slew_drivers 4
# Hold is repaired to the flow margin only where the tiles' views meet the top's wires. Flat timing read hold
# into the tiles up to 11.3 ps worse than the views (run top-grid), so a tile's clock pins get the SDC's hold
# uncertainty plus 10 ps, and with the 2 ps margin every tile input is held as before, to 12 ps beyond the SDC.
# Paths into the SRAMs and the top's registers are timed with the same cells, the same SRAM models and the
# same extracted wires in sign-off and flat timing (run top-resist read both to 0.1 ps), so they keep 2 ps for
# the wires that the ECO routes again. At 12 ps everywhere, 480 of the route stage's 483 endpoints under the
# margin at FF were SRAM inputs and top registers, and the repair added 529 hold buffers (runs/release-1.0).
set eco_hold_margin 2
set stream [open $func_sdc]
set sdc_text [read $stream]
close $stream
if {![regexp -line {^\s*set_clock_uncertainty\s+-hold\s+([\d.]+)\s+\[all_clocks\]} $sdc_text -> sdc_hold_uncertainty]} {
  error "$func_sdc sets no hold uncertainty on all clocks"
}
set tile_hold_uncertainty [expr {$sdc_hold_uncertainty + $hold_margin - $eco_hold_margin}]
set tile_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name==attn_tile"] -filter "name==core_clk"]
if {[llength $tile_clock_pins] != 16} {
  error "eco: [llength $tile_clock_pins] tile clock pins, where the top has 16 tiles"
}
puts "eco: hold repaired to $eco_hold_margin ps beyond the SDC, and the 16 tiles' clock pins get\
  $tile_hold_uncertainty ps of hold uncertainty in place of $sdc_hold_uncertainty"
set_clock_uncertainty -hold $tile_hold_uncertainty $tile_clock_pins
repair_timing -setup -hold -hold_margin $eco_hold_margin -skip_vt_swap
unset_clock_uncertainty -hold $tile_clock_pins

# Hold buffers on long nets left 435 pins over the slew limit at SS, worst 591.6 ps at a hold buffer's input
# (run top-grid), so slew and capacitance are repaired again after hold, and the drivers of what is left are
# swapped to SLVT or grow.
swap_slew_drivers_vt 3
repair_design
upsize_slew_drivers 4


# LEGALIZATION
# Cells that the repair left as they were are locked while the new and resized ones are legalized. Left free,
# the untouched cells moved by half a micron on average, and 11,552 nets needed new wires (run top-route).
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [footprint [$inst getMaster]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] cells locked for legalization"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set after [net_signatures]
set touched 0
foreach name [dict keys $after] {
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  incr touched
}
puts "eco: $touched nets changed or moved"
# Overflow left here, around the SRAM inputs, is for detailed routing to clear.
global_route -end_incremental -allow_congestion -congestion_report_file $block_dir/reports/7_eco_congestion.rpt

# FILL
# As in the route stage, decaps go in before the wires, and each Vt has its own fill.
set fill {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill
check_placement -verbose
global_connect

# WIRES TAKEN UP
# In the release build every one of the 2,652 changed nets had lost its wires by this point, with its pins'
# changes; any left are taken up here. The nets at the route stage's violations are routed again too, since a
# violation that the route stage's last passes could not mend was seen to hold for 38 passes (run top-resist).
set changed {}
foreach name [dict keys $after] {
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  lappend changed $name
}
puts "eco: wires of [take_up_wires $changed] of the [llength $changed] changed nets taken up"
puts "eco: wires of [take_up_wires $route_violation_nets] nets at the route stage's violations taken up"

# TILE-EDGE STRIPS
# The inner 0.1 um of each tile-edge strip is obstructed on the layers that run along it (tile_strip_bands in
# flow/ustka_attn/reroute.tcl), and the nets with wires within 90 nm of those obstructions, which covers the 72 nm
# that M4 and M5 ask beside wide metal, lose their wires to be routed again.
set bands [tile_strip_bands]
foreach band $bands {
  lassign $band layer x0 y0 x1 y1
  odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
}
set near [nets_near_bands $bands 90]
puts "eco: [llength $bands] tile-edge strip bands obstructed, wires of [take_up_wires $near] of the [llength $near]\
  nets near them taken up"

# CHECKS
check_supplies
check_macros
check_vt_share $slvt_limit
save_stage $block_dir/7_eco_placed.odb
