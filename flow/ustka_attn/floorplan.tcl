source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/ustka_attn/setup.tcl

read_platform {ss}
foreach lef $macro_lefs {
  read_lef $lef
}
read_macro_libraries {ss}
read_verilog $block_dir/1_synth.v
link_design $design
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::micron}]
}

# OUTLINE
# Four rows of four tiles, two north and two south of the spine. The spine is the SRAM band between two logic
# bands, and the outer rows sit one plain channel away from the inner ones.
set tile_master [[ord::get_db] findMaster attn_tile]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set die_width [expr {2 * $die_margin + 4 * $tile_width + 3 * $tile_channel}]
set die_height [expr {2 * $die_margin + 4 * $tile_height + 2 * $tile_channel + 2 * $logic_band + $sram_band}]
set die_width [expr {ceil($die_width / 0.432) * 0.432}]
set die_height [expr {ceil($die_height / 2.16) * 2.16}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::flow_platform/openRoad/make_tracks.tcl
puts [format "floorplan: tile %.3f x %.3f um, die %.3f x %.3f um" $tile_width $tile_height $die_width $die_height]

# Rows from the south: row 0 (outer) and row 1 south of the spine, rows 2 and 3 north of it.
# Tiles stand on whole row pairs, and the SRAMs on a multiple of the M4 pitch so that their pins meet tracks.
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
set row_y(0) [snap $die_margin 0.54]
set row_y(1) [snap [expr {$row_y(0) + $tile_height + $tile_channel}] 0.54]
set spine_y [expr {$row_y(1) + $tile_height}]
set sram_y [expr {$spine_y + $logic_band}]
set row_y(2) [snap [expr {$sram_y + $sram_band + $logic_band}] 0.54]
set row_y(3) [snap [expr {$row_y(2) + $tile_height + $tile_channel}] 0.54]
set spine_top $row_y(2)

# TILES
# Lane k sits in row 3 - k / 4, column k % 4. North rows keep R0, so the pins on the tile's south edge face the
# spine, and south rows are mirrored (MX) to face it too. Columns step by whole multiples of 0.432 um, the
# site and M5 pitch, rounded down so that no channel grows past its width.
set lanes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "attn_tile"} continue
  if {![regexp {g_lane\\?\[(\d+)\\?\]\.u_tile$} [$inst getName] -> lane]} {
    error "tile [$inst getName] is not named by its lane"
  }
  set row [expr {3 - $lane / 4}]
  set column [expr {$lane % 4}]
  set pitch [expr {floor(($tile_width + ($row == 0 ? $outer_south_channel : $tile_channel)) / 0.432) * 0.432}]
  set x [expr {[snap $die_margin 0.432] + $column * $pitch}]
  set orientation [expr {$row >= 2 ? "R0" : "MX"}]
  place_macro -macro_name [$inst getName] -location [list $x $row_y($row)] -orientation $orientation
  set tile_x($lane) $x
  incr lanes
}
if {$lanes != 16} {
  error "found $lanes tiles, not 16"
}

# SRAMS
# Each 256x128 pair stands with its pin edges facing a shared channel: buffer 0 on the left (MY), buffer 1 on the
# right (R0). K and V meet at the middle of the die, where the broadcast starts. The tables, then Q and O, go
# west toward the fabric port. The two tables stack in one column with their pins facing east, to the sequencer.
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fakeram* $master]} continue
  if {![regexp {u_([qkvot])_ram} [$inst getName] -> unit] || ![regexp {\\?\[([01])\\?\]} [$inst getName] -> buffer]} {
    error "SRAM [$inst getName] is not named by unit and buffer"
  }
  if {[dict exists $srams $unit$buffer]} {
    error "two SRAMs for $unit$buffer"
  }
  dict set srams $unit$buffer [$inst getName]
}
if {[dict size $srams] != 10} {
  error "found [dict size $srams] SRAMs, not 10"
}
set pair_master [[ord::get_db] findMaster fakeram_256x128]
set table_master [[ord::get_db] findMaster fakeram7_256x32]
set sram_width [um [$pair_master getWidth]]
set sram_height [um [$pair_master getHeight]]
set table_width [um [$table_master getWidth]]
set table_height [um [$table_master getHeight]]
set pair_width [expr {2 * $sram_width + $pair_channel}]
set macro_y [snap [expr {$sram_y + ($sram_band - $sram_height) / 2}] 2.16]

proc place_pair {unit left} {
  global srams sram_width sram_height macro_y channel_box pair_channel
  set left [snap $left 0.432]
  place_macro -macro_name [dict get $srams ${unit}0] -location [list $left $macro_y] -orientation MY
  set right [snap [expr {$left + $sram_width + $pair_channel}] 0.432]
  place_macro -macro_name [dict get $srams ${unit}1] -location [list $right $macro_y] -orientation R0
  set channel_box($unit) [list [expr {$left + $sram_width}] $macro_y $right [expr {$macro_y + $sram_height}]]
  return $left
}

set middle [expr {$die_width / 2}]
set k_left [place_pair k [expr {$middle - $pair_gap / 2 - $pair_width}]]
place_pair v [expr {$middle + $pair_gap / 2}]
set table_x [snap [expr {$k_left - $table_channel - $table_width}] 0.432]
# The upper table stands one 2.16 um step clear of the lower one. Abutted, the pin at the foot of the upper
# table broke M4 spacing against the lower table's top edge (run top-remap), and at 42 um up it was also half
# an M4 pitch off the tracks.
set table_step [expr {ceil(($table_height + 1.0) / 2.16) * 2.16}]
place_macro -macro_name [dict get $srams t0] -location [list $table_x $macro_y] -orientation MY
place_macro -macro_name [dict get $srams t1] -location [list $table_x [expr {$macro_y + $table_step}]] -orientation MY
if {$macro_y + $table_step + $table_height > $sram_y + $sram_band} {
  error "the stacked tables reach out of the SRAM band"
}
set channel_box(t) [list [expr {$table_x + $table_width}] $macro_y $k_left [expr {$macro_y + $table_step + $table_height}]]
set q_left [place_pair q [expr {$table_x - $pair_gap - $pair_width}]]
set o_left [place_pair o [expr {$q_left - $pair_gap - $pair_width}]]
if {$o_left < $die_margin + 8.0} {
  error "the O pair leaves no room for the fabric port logic west of it"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# KEEP-OUT
# The die's thermal and process monitor sits in the south-east corner. No cell or macro may enter it.
set keepout [list [expr {$die_width - $keepout_size}] 0 $die_width $keepout_size]
proc dbu_box {box} {
  return [lmap value $box {expr {round($value * $::micron)}}]
}
odb::dbBlockage_create $block {*}[dbu_box $keepout]

# The monitor is placed and routed by the chip, so no wire or strap of the partition crosses the keep-out either.
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}[dbu_box $keepout]
}
foreach lane [array names tile_x] {
  set right [expr {$tile_x($lane) + $tile_width}]
  if {$lane / 4 == 3 && $right > [lindex $keepout 0]} {
    error "tile $lane reaches into the keep-out"
  }
}

# TILE EDGES
# A tile's abstract obstructs M1 to M5 over its core only, 1.08 um in from its west and east edges and 0.913 um
# from its north edge. The top's router put M2 wires into those strips and ended them 13 nm short of the
# obstruction, under the 18 nm spacing: the 6 violations left after 24 passes of the release build's ECO route,
# and the 10 left after 24 more, were all such M2 spacing at tiles 5, 6 and 9 (runs/eco-route). So the top
# obstructs each tile's whole outline on M2. Obstructed on M1 to M4 as well, the strips took 2.16 um, 15%, of the
# open width of each 12 um channel between the tiles of a row on M3, and the global route's second full route
# needed 27 to 30 of its 30 extra iterations (49 to 52 minutes); with M2 alone the same database routed in 37
# minutes, and with none in 34 (runs/release-1.0, The second build).
set tile_obstructions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "attn_tile"} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M2] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr tile_obstructions
}
if {$tile_obstructions != 16} {
  error "$tile_obstructions tile edge obstructions, where the top has 16 tiles"
}

# ROWS AND TAPS
# Rows stop short of every macro and of the keep-out, so the short stubs in the 3 um channels of row 0 vanish.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box xMax]] > [lindex $keepout 0] && [um [$box yMin]] < [lindex $keepout 3]} {
    set site [$row getSite]
    set x_end [expr {round([lindex $keepout 0] * $micron)}]
    set sites [expr {($x_end - [$box xMin]) / [$site getWidth]}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
    }
  }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# SOFT BLOCKAGES
# The placer would fill the SRAM pin channels with logic and choke their mouths. Soft blockages keep them for the
# hold buffers and the repair cells that the macro pins need.
foreach unit {o q k v t} {
  set blockage [odb::dbBlockage_create $block {*}[dbu_box $channel_box($unit)]]
  $blockage setSoft
}

# PINS
# The fabric ports, done, the core clock, its reset and the core scan chains sit on the west edge, level with
# the spine: the write port to the south, the drain port to the north. The ring, its clock and reset and the
# ring's scan chain take the north edge in the channel between tile columns 1 and 2.
proc bus_pins {bus first last} {
  set pins {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend pins "$bus\[$bit\]"
  }
  return $pins
}
set west [list fab_wr_valid fab_wr_ready {*}[bus_pins fab_wr_addr 0 11] {*}[bus_pins fab_wr_data 0 127] \
  core_rst_n {*}[bus_pins scan_in 0 7] scan_en core_clk {*}[bus_pins scan_out 0 7] \
  fab_rd_ready fab_rd_valid fab_rd_last done {*}[bus_pins fab_rd_data 0 127]]
set north [list ring_rst_n ring_in ring_shift ring_capture ring_clk ring_update ring_out {scan_in[8]} {scan_out[8]}]

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
if {[lsort $ports] ne [lsort [concat $west $north]]} {
  error "pin lists and ports differ: [llength $west] west, [llength $north] north, [llength $ports] ports"
}

proc place_edge {pins layer edge low high} {
  set pitch 0.048
  set offset 0.012
  set first [expr {int(ceil(($low - $offset) / $pitch))}]
  set last [expr {int(floor(($high - $offset) / $pitch))}]
  set step [expr {($last - $first) / [llength $pins]}]
  set track [expr {$first + $step / 2}]
  foreach pin $pins {
    set along [expr {$offset + $track * $pitch}]
    if {$edge eq "west"} {
      set location [list [expr {$::pin_depth / 2}] $along]
      set size [list $::pin_depth 0.024]
    } else {
      set location [list $along [expr {$::die_height - $::pin_depth / 2}]]
      set size [list 0.024 $::pin_depth]
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr track $step
  }
  puts "floorplan: [llength $pins] pins on the $edge edge, one every $step tracks"
}
place_edge $west $west_pin_layer west [expr {$spine_y + 1.0}] [expr {$spine_top - 1.0}]
set channel_west [expr {$tile_x(1) + $tile_width}]
set channel_east $tile_x(2)
place_edge $north $north_pin_layer north [expr {$channel_west + 2.0}] [expr {$channel_east - 2.0}]

# SCAN
# The swap stops at the first sequential master without a twin, which here are the SRAMs and the tiles. Every
# flop is swapped by then, so that stop is passed over and the remaining flops are checked here instead.
if {[catch {scan_swap_flops $scan_enable} message] && ![regexp {\((fakeram_256x128|fakeram7_256x32|attn_tile)\) has no scan twin} $message]} {
  error $message
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    error "[$inst getName] ([$master getName]) has no scan twin"
  }
}

check_macros
save_stage $block_dir/2_floorplan.odb
