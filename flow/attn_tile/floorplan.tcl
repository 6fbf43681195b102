source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/attn_tile/setup.tcl

read_platform {ss}
read_verilog $block_dir/1_synth.v
link_design $design
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# OUTLINE
# The core is sized for the cells as they will be after the scan swap.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $::scan_twins [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $::scan_twins [$master getName]]]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
set core_area [expr {$cell_area / $utilization}]
set core_height [expr {sqrt($core_area / $aspect)}]
set core_width [expr {$core_area / $core_height}]

# The width is a whole number of sites and M5 tracks (0.432 um), the height of row pairs and M6 tracks (2.16 um),
# so the top can place the tile, mirrored or not, on its own rows and tracks.
set die_width [expr {round(($core_width + 2 * $core_margin) / 0.432) * 0.432}]
set die_height [expr {round(($core_height + 2 * $core_margin) / 2.16) * 2.16}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::flow_platform/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, die %.3f x %.3f um, utilization %.1f%%" $cell_area $die_width $die_height \
  [expr {100 * $cell_area / (($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin))}]]

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# PINS
# All signal pins sit on the south edge, which faces the spine. Dimension d of the key, query and value rows
# lies together, d = 0 at the west end, so each product and accumulator lane is placed under its own pins.
# Controls, results and the clock take the middle, and the scan inputs the two ends, where their chains start.
proc byte_pins {d} {
  set pins {}
  foreach bus {kv_key q_row kv_value} {
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend pins "$bus\[[expr {8 * $d + $bit}]\]"
    }
  }
  return $pins
}
proc bus_pins {bus first last} {
  set pins {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend pins "$bus\[$bit\]"
  }
  return $pins
}

set order [list {scan_in[0]}]
for {set d 0} {$d < 8} {incr d} {
  lappend order {*}[byte_pins $d]
}
lappend order kv_valid kv_pass_first kv_group_last kv_pass_last q_load {*}[bus_pins q_scale 0 11] rst_n scan_en \
  {scan_out[0]} {*}[bus_pins res_acc 0 55] {*}[bus_pins res_sum 0 19] \
  core_clk {*}[bus_pins res_beat 0 1] {*}[bus_pins res_acc 56 111] {scan_out[1]}
for {set d 8} {$d < 16} {incr d} {
  lappend order {*}[byte_pins $d]
}
lappend order {scan_in[1]}

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
if {[lsort $ports] ne [lsort $order]} {
  error "pin order and ports differ: [llength $order] ordered, [llength $ports] ports"
}

set track_pitch 0.048
set track_offset 0.012
set first_track [expr {int(ceil((2 * $core_margin - $track_offset) / $track_pitch))}]
set last_track [expr {int(floor(($die_width - 2 * $core_margin - $track_offset) / $track_pitch))}]
set step [expr {($last_track - $first_track) / ([llength $order] - 1)}]
set first_track [expr {$first_track + (($last_track - $first_track) - $step * ([llength $order] - 1)) / 2}]
set track $first_track
foreach pin $order {
  place_pin -pin_name $pin -layer $pin_layer -location [list [expr {$track_offset + $track * $track_pitch}] [expr {$pin_depth / 2}]] \
    -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
  incr track $step
}
puts "floorplan: [llength $order] pins, one every $step M5 tracks"

# SCAN
scan_swap_flops $scan_enable

save_stage $block_dir/2_floorplan.odb
