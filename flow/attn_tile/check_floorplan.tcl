source flow/lib/flow.tcl
source flow/attn_tile/setup.tcl

set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$block_dir/4_place.odb"}]
open_stage $odb {ss}
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set failures {}

# UTILIZATION
# Repair adds a point or two to the floorplan's figure, so the placed tile may stand a little above it.
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $micron / $micron}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
}
set placed [expr {100 * $cell_area / $core_area}]
puts [format "utilization %.1f%%" $placed]
if {$placed < 100 * $utilization - 1 || $placed > 100 * $utilization + 4} {
  lappend failures [format "utilization %.1f%% is off the floorplan's %.0f%%" $placed [expr {100 * $utilization}]]
}

# PINS
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply && $layer ne "M6"} {
        lappend failures "supply pin [$bterm getName] on $layer"
      }
      if {!$supply && ($layer ne $pin_layer || [$box yMin] != [$die yMin])} {
        lappend failures "[$bterm getName] on $layer, not on the south edge on $pin_layer"
      }
    }
  }
}

# SCAN CHAINS
# A chain is followed from its scan input through buffers to each scan flop's SI, and from its QN to the next,
# until it reaches its scan output.
proc next_stop {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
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

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set lengths {}
set seen [dict create]
foreach in_port $scan_inputs out_port $scan_outputs {
  set stop [next_stop [[$block findBTerm $in_port] getNet]]
  set length 0
  while {[lindex $stop 0] eq "flop"} {
    set inst [lindex $stop 1]
    if {[dict exists $seen [$inst getName]]} {
      lappend failures "$in_port reaches [$inst getName] twice"
      break
    }
    dict set seen [$inst getName] 1
    incr length
    set stop [next_stop [[$inst findITerm QN] getNet]]
  }
  if {$stop ne [list port $out_port]} {
    lappend failures "$in_port ends at '$stop', not at $out_port"
  }
  lappend lengths $length
}
puts "scan chains $lengths of $flops flops"
if {[tcl::mathop::+ {*}$lengths] != $flops} {
  lappend failures "chains hold [tcl::mathop::+ {*}$lengths] of $flops scan flops"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend failures "chains are unbalanced: $lengths"
}

# ROUTING LAYERS
if {[lindex [split $signal_layers -] 1] ne "M6" || [lindex [split $clock_layers -] 1] ne "M6"} {
  lappend failures "routing layers $signal_layers and $clock_layers do not end on M6"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] floorplan and scan checks failed"
}
puts "floorplan and scan checks passed"
