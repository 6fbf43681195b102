source flow/lib/flow.tcl
source flow/ustka_attn/setup.tcl
source flow/ustka_attn/scan.tcl

# The clock port that reaches a flop on a built tree. The flow's walk stops after 20 cells, which serves before the
# tree; on run top-resist's final database a fabric register is 21 cells from core_clk (20 buffers, 11 of them
# the tree's delay buffers, and a clock gate), so the check walks up to 200.
proc routed_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set gate [$driver getInst]
    set input [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]
    if {[$gate findITerm $input] eq "NULL"} break
    set net [[$gate findITerm $input] getNet]
  }
  error "check_floorplan: no clock port found for [$inst getName]"
}

set top_odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$block_dir/4_place.odb"}]
set tile_odb [expr {[info exists ::env(CHECK_TILE_ODB)] ? $::env(CHECK_TILE_ODB) : "build/attn_tile/4_place.odb"}]
set failures {}
proc fail {message} {
  lappend ::failures $message
}

# TILE UTILIZATION
# The tile's placed database gives the figure. Repair adds a point or two to the floorplan's 58%.
foreach file [list $top_odb $tile_odb] {
  if {![file exists $file]} {
    error "$file is missing"
  }
}
set tile_db [odb::dbDatabase_create]
odb::read_db $tile_db $tile_odb
set tile_block [[$tile_db getChip] getBlock]
set micron [expr {double([$tile_block getDbUnitsPerMicron])}]
set core [$tile_block getCoreArea]
set cell_area 0.0
foreach inst [$tile_block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
}
set tile_utilization [expr {100 * $cell_area / ([$core dx] * [$core dy] / $micron / $micron)}]
puts [format "tile utilization %.1f%%" $tile_utilization]
if {$tile_utilization < 100 * $tile_utilization_target - 1 || $tile_utilization > 100 * $tile_utilization_target + 4} {
  fail [format "tile utilization %.1f%% is off the target %.0f%%" $tile_utilization [expr {100 * $tile_utilization_target}]]
}
odb::dbDatabase_destroy $tile_db

open_stage $top_odb {ss}
set block [ord::get_db_block]
set die [$block getDieArea]
proc um {value} {
  return [expr {double($value) / $::micron}]
}
puts [format "die %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]

# TILES
# Rows by height, columns by x. North rows stand R0 and south rows MX, so every tile's pins face the spine.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "attn_tile"} {
    set box [$inst getBBox]
    lappend tiles [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $tiles] != 16} {
  fail "[llength $tiles] tiles, not 16"
}
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set rows {}
foreach tile $tiles {
  dict lappend rows [lindex $tile 2] $tile
}
foreach y [dict keys $rows] {
  set row [lsort -integer -index 1 [dict get $rows $y]]
  if {[llength $row] != 4} {
    fail "row at y [um $y] holds [llength $row] tiles"
  }
  set wanted [expr {$y > $middle_y ? "R0" : "MX"}]
  foreach tile $row {
    set orient [[lindex $tile 0] getOrient]
    if {$orient ne $wanted} {
      fail "[[lindex $tile 0] getName] stands $orient, not $wanted"
    }
  }
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set gap [um [expr {[lindex $right 1] - [lindex $left 3]}]]
    if {$gap <= 0 || $gap > $max_tile_channel + 0.001} {
      fail [format "channel of %.3f um between %s and %s" $gap [[lindex $left 0] getName] [[lindex $right 0] getName]]
    }
  }
}
set row_heights [lsort -integer [dict keys $rows]]
foreach pair {{0 1} {2 3}} {
  lassign $pair lower upper
  set low [lindex [dict get $rows [lindex $row_heights $lower]] 0]
  set high [lindex [dict get $rows [lindex $row_heights $upper]] 0]
  set gap [um [expr {[lindex $high 2] - [lindex $low 4]}]]
  if {$gap <= 0 || $gap > $max_tile_channel + 0.001} {
    fail [format "channel of %.3f um between rows %d and %d" $gap $lower $upper]
  }
}

# KEEP-OUT
set keepout [list [expr {[$die xMax] - round($keepout_size * $micron)}] [$die yMin] [$die xMax] \
  [expr {[$die yMin] + round($keepout_size * $micron)}]]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > [lindex $keepout 0] && [$box xMin] < [lindex $keepout 2] \
        && [$box yMax] > [lindex $keepout 1] && [$box yMin] < [lindex $keepout 3]} {
    fail "[$inst getName] ([[$inst getMaster] getName]) lies in the keep-out"
  }
}

# SRAMS
# Each 256x128 pair: buffer 0 MY on the left, buffer 1 R0 on the right, level, with their pin edges facing.
set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]] && [regexp {u_([qkvot])_ram} [$inst getName] -> unit] \
        && [regexp {\\?\[([01])\\?\]} [$inst getName] -> buffer]} {
    dict set srams $unit$buffer $inst
  }
}
if {[dict size $srams] != 10} {
  fail "[dict size $srams] SRAMs named by unit and buffer, not 10"
}
foreach unit {q k v o} {
  if {![dict exists $srams ${unit}0] || ![dict exists $srams ${unit}1]} continue
  set left [dict get $srams ${unit}0]
  set right [dict get $srams ${unit}1]
  if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
    fail "$unit pair stands [$left getOrient] [$right getOrient], not MY R0"
  }
  if {[[$left getBBox] xMax] >= [[$right getBBox] xMin] || [[$left getBBox] yMin] != [[$right getBBox] yMin]} {
    fail "$unit pair is not a level pair with buffer 0 on the left"
  }
}
foreach buffer {0 1} {
  if {[dict exists $srams t$buffer] && [[dict get $srams t$buffer] getOrient] ne "MY"} {
    fail "table $buffer stands [[dict get $srams t$buffer] getOrient], not MY with its pins to the east"
  }
}

# PINS
# Fabric ports and done on the west edge level with the spine, between the inner rows. Ring ports on the north edge.
set spine_low [lindex [dict get $rows [lindex $row_heights 1]] 0 4]
set spine_high [lindex [dict get $rows [lindex $row_heights 2]] 0 2]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} continue
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        fail "$name on $layer, above M7"
      }
      if {[string match fab_* $name] || $name eq "done"} {
        if {[$box xMin] != [$die xMin] || [$box yMin] < $spine_low || [$box yMax] > $spine_high} {
          fail "$name is not on the west edge level with the spine"
        }
      }
      if {[string match ring_* $name] && [$box yMax] != [$die yMax]} {
        fail "$name is not on the north edge"
      }
    }
  }
}

# ROUTING LAYERS
# Tiles route M1 to M6 in their flow and show nothing above M6 in their abstract. The top routes signals to M7.
set stream [open flow/attn_tile/setup.tcl]
set tile_setup [read $stream]
close $stream
foreach key {signal_layers clock_layers} {
  if {![regexp "set $key M\\d+-(M\\d+)" $tile_setup -> top_layer] || $top_layer ne "M6"} {
    fail "the tile's $key do not end on M6"
  }
}
foreach key {signal_layers clock_layers} {
  if {[lindex [split [set $key] -] 1] ne "M7"} {
    fail "the top's $key [set $key] do not end on M7"
  }
}
set tile_master [[ord::get_db] findMaster attn_tile]
foreach mterm [$tile_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > 6} {
        fail "tile pin [$mterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach box [$tile_master getObstructions] {
  if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > 6} {
    fail "tile obstruction on [[$box getTechLayer] getName]"
  }
}

# SCAN CHAINS
# Each chain is followed from its scan input through buffers, scan flops and tile chains to its scan output.
# Chain c passes both chains of tiles 2c and 2c + 1, then top flops on core_clk. Chain 8 holds the ring_clk flops.
proc next_stop {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        return [list flop $inst]
      }
      if {$master eq "attn_tile" && [regexp {^scan_in\[(\d)\]$} $pin -> chain]} {
        return [list tile $inst $chain]
      }
      if {[string match BUF* $master] || [string match HB* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

# CI checks the top at its floorplan, before any flop is placed, so the chains are judged only on a placed
# database. CHECK_STAGE=floorplan says so, and the check prints that the chains were not judged.
set floorplan_only [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "floorplan"}]
if {$floorplan_only} {
  puts "scan chains: not judged on a floorplan database"
} else {
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  set seen [dict create]
  set counts {}
  for {set c 0} {$c < $scan_chains} {incr c} {
    set stop [next_stop [[$block findBTerm "scan_in\[$c\]"] getNet]]
    set length 0
    set tile_chains {}
    set last ""
    while {[lindex $stop 0] in {flop tile}} {
      set inst [lindex $stop 1]
      if {[lindex $stop 0] eq "tile"} {
        regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
        lappend tile_chains $lane.[lindex $stop 2]
        set stop [next_stop [[$inst findITerm "scan_out\[[lindex $stop 2]\]"] getNet]]
        continue
      }
      if {[dict exists $seen [$inst getName]]} {
        fail "scan_in\[$c\] reaches [$inst getName] a second time"
        break
      }
      dict set seen [$inst getName] 1
      set domain [routed_clock_port $inst]
      if {$domain ne ($c == $ring_chain ? "ring_clk" : "core_clk")} {
        fail "chain $c holds [$inst getName] on $domain"
      }
      incr length
      set last [$inst getName]
      set stop [next_stop [[$inst findITerm QN] getNet]]
    }
    if {$stop ne [list port "scan_out\[$c\]"]} {
      fail "chain $c ends at '$stop', not at scan_out\[$c\]"
    }
    if {[string match *stage1_q* $last]} {
      fail "chain $c ends on the synchronizer stage $last"
    }
    set wanted [expr {$c == $ring_chain ? {} : [list [expr {2 * $c}].0 [expr {2 * $c}].1 [expr {2 * $c + 1}].0 [expr {2 * $c + 1}].1]}]
    if {$tile_chains ne $wanted} {
      fail "chain $c passes tile chains {$tile_chains}, not {$wanted}"
    }
    lappend counts $length
  }
  puts "scan chains: $scan_chains, top flops per chain $counts of $flops"
  if {[dict size $seen] != $flops} {
    fail "the chains hold [dict size $seen] of $flops scan flops"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] floorplan and scan checks failed"
}
puts "floorplan and scan checks passed"
