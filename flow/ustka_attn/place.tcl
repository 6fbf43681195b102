source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/ustka_attn/setup.tcl
source flow/ustka_attn/scan.tcl

open_stage $block_dir/3_pdn.odb {ss}
read_macro_libraries {ss}
read_constraints $func_sdc
free_scan_enable $scan_enable
set_flow_rc
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# STATIONS
# The registers that drive an inner tile's inputs, and through it the outer tile of the same column, are set
# in the logic band right under the tile's pins, in rows from the tile edge outward, and locked there through
# global placement. Left to the placer, all sixteen lanes' stations gather around the K and V pairs, and their
# wires to the outer rows then crowd the inner tiles near the middle of the die. A station's flop has only QN, so
# synthesis may leave an inverter between it and the tile pins, and the search passes through inverters too.
proc tile_drivers {tile} {
  set drivers {}
  foreach iterm [$tile getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found pin_x
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [llength [$net getITerms]] > 3} break
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {$found && [$inst getPlacementStatus] ne "LOCKED" && ![dict exists $drivers $inst]} {
          dict set drivers $inst $pin_x
        }
        break
      }
      if {![string match BUF* $master] && ![string match INV* $master]} break
      set net [[$inst findITerm A] getNet]
    }
  }
  return $drivers
}

proc place_stations {tile} {
  set block [ord::get_db_block]
  set box [$tile getBBox]
  set north [expr {[$tile getOrient] eq "R0"}]
  set edge [expr {$north ? [$box yMin] : [$box yMax]}]
  set reach [expr {round(12.0 * [$block getDbUnitsPerMicron])}]
  # Free stretches of each row in the band, nearest row first.
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set distance [expr {$north ? $edge - [$row_box yMax] : [$row_box yMin] - $edge}]
    if {$distance < 0 || $distance > $reach} continue
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
    lappend rows [list $distance $row]
  }
  set rows [lsort -integer -index 0 $rows]
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set inst_box [$inst getBBox]
    foreach entry $rows {
      set row_box [[lindex $entry 1] getBBox]
      if {[$inst_box yMin] < [$row_box yMax] && [$inst_box yMax] > [$row_box yMin]} {
        dict lappend taken [[lindex $entry 1] getName] [list [$inst_box xMin] [$inst_box xMax]]
      }
    }
  }
  set ends {}
  set drivers [tile_drivers $tile]
  set order [lsort -integer -index 1 [lmap {inst x} $drivers {list $inst $x}]]
  set placed 0
  foreach item $order {
    lassign $item inst target
    set width [[$inst getMaster] getWidth]
    foreach entry $rows {
      set row [lindex $entry 1]
      set row_box [$row getBBox]
      set site [[$row getSite] getWidth]
      set x [expr {max($target - $width / 2, [dict exists $ends [$row getName]] ? [dict get $ends [$row getName]] : [$row_box xMin])}]
      set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $site - 1) / $site) * $site}]
      set clear 0
      while {!$clear} {
        set clear 1
        foreach span [expr {[dict exists $taken [$row getName]] ? [dict get $taken [$row getName]] : {}}] {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            set x [expr {[$row_box xMin] + (([lindex $span 1] - [$row_box xMin] + $site - 1) / $site) * $site}]
            set clear 0
          }
        }
      }
      if {$x + $width > [$row_box xMax] || $x - $target > 20 * $width} continue
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$row_box yMin]
      $inst setPlacementStatus LOCKED
      dict set ::stations_locked $inst 1
      dict set ends [$row getName] [expr {$x + $width}]
      incr placed
      break
    }
  }
  return [list $placed [dict size $drivers]]
}

set stations {}
set stations_locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "attn_tile"} continue
  regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
  if {$lane >= 4 && $lane < 12} {
    lappend stations "$lane:[join [place_stations $inst] /]"
  }
}
puts "place: stations set by lane $stations"

# GLOBAL PLACEMENT
# Synthesis buffers are removed so that the placer's timing repair sees bare nets.
remove_buffers
global_placement -timing_driven -density $place_density

# The stations are freed again, so that repair can size them and legalization moves them only a little.
foreach inst [dict keys $stations_locked] {
  $inst setPlacementStatus PLACED
}

# SCAN CHAINS
scan_stitch_top $core_chains $ring_chain

# REPAIR
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_vt_swap
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CHECKS
check_constraints
check_supplies
check_macros
check_vt_share $slvt_limit

report_stage 4_place
save_stage $block_dir/4_place.odb
