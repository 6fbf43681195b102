source flow/lib/flow.tcl
source flow/ustka_attn/setup.tcl

set view_dir $::env(HANDOFF_VIEW_DIR)
file mkdir $view_dir
read_db $block_dir/8_final.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "the die does not start at the origin"
}
set width [$die xMax]
set height [$die yMax]
set keepout [list [expr {$width - round($keepout_size * $micron)}] 0 $width [expr {round($keepout_size * $micron)}]]
set obstructed_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}

proc um {value} {
  return [format %.3f [expr {double($value) / $::micron}]]
}

proc rect {box} {
  return "RECT  [join [lmap value $box {um $value}]] ;"
}

proc clip {box window} {
  lassign $box x0 y0 x1 y1
  lassign $window wx0 wy0 wx1 wy1
  set clipped [list [expr {max($x0, $wx0)}] [expr {max($y0, $wy0)}] [expr {min($x1, $wx1)}] [expr {min($y1, $wy1)}]]
  lassign $clipped x0 y0 x1 y1
  if {$x0 >= $x1 || $y0 >= $y1} {
    return {}
  }
  return $clipped
}

# ABSTRACT
# OpenROAD's abstract gives the signal pins as they are placed. Its supply pins are the M9 straps alone and its
# obstructions are each layer's bounding box, M8 and M9 included, so both are written again from the database.
set abstract_file $view_dir/$design.abstract.lef
write_abstract_lef $abstract_file
set stream [open $abstract_file]
set abstract [split [read $stream] \n]
close $stream
file delete $abstract_file

set header {}
set pins {}
set pin ""
foreach line $abstract {
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
    dict set pins $pin [list $line]
  } elseif {$pin ne ""} {
    dict lappend pins $pin $line
    if {[regexp "^  END [regsub -all {[][\\]} $pin {\\&}]$" $line]} {
      set pin ""
    }
  } elseif {[regexp {^  OBS} $line]} {
    break
  } else {
    lappend header $line
  }
}

# SIGNAL PINS
# Every signal pin must stand on the west edge on the west pin layer or on the north edge on the north pin layer.
set signal_pins {}
set sides {west 0 north 0}
foreach {pin lines} $pins {
  if {[lsearch -regexp $lines {USE (POWER|GROUND)}] >= 0} continue
  set layer ""
  set side ""
  foreach line $lines {
    regexp {^\s+LAYER (\S+)} $line -> layer
    if {[regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      if {$layer eq $west_pin_layer && $x0 == 0} {
        set here west
      } elseif {$layer eq $north_pin_layer && abs($y1 * $micron - $height) < 0.5} {
        set here north
      } else {
        error "pin $pin has a $layer shape at $x0 $y0 $x1 $y1, on neither the west edge on $west_pin_layer nor the north edge on $north_pin_layer"
      }
      if {$side ne "" && $side ne $here} {
        error "pin $pin has shapes on two edges"
      }
      set side $here
    }
  }
  if {$side eq ""} {
    error "pin $pin has no shape"
  }
  dict incr sides $side
  lappend signal_pins {*}$lines
}
puts "lef: [dict get $sides west] signal pins on the west edge ($west_pin_layer), [dict get $sides north] on the north edge ($north_pin_layer)"

# SUPPLY PINS
# The M8 and M9 straps of each supply net, whole. They are the only shapes on those layers.
set supply_pins {}
foreach {net_name use} {VDD POWER VSS GROUND} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no $net_name net"
  }
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in $supply_layers} {
        dict lappend shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  lappend supply_pins "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
  foreach layer $supply_layers {
    if {![dict exists $shapes $layer]} {
      error "$net_name has no strap on $layer"
    }
    lappend supply_pins "      LAYER $layer ;"
    foreach box [dict get $shapes $layer] {
      lappend supply_pins "        [rect $box]"
    }
  }
  lappend supply_pins "    END" "  END $net_name"
  puts "lef: $net_name pins [join [lmap layer $supply_layers {format "%d on %s" [llength [dict get $shapes $layer]] $layer}] {, }]"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in $supply_layers} {
        error "signal net [$net getName] has a special wire on [[$box getTechLayer] getName]"
      }
    }
  }
}

# KEEP-OUT
# The monitor's corner is left out of the obstructions. Whatever the layout draws inside it is obstructed shape by
# shape and listed, so that the view never shows a corner emptier than the layout.
set inside {}
proc keep {layer box what} {
  set clipped [clip $box $::keepout]
  if {$clipped eq ""} return
  dict lappend ::inside $layer $clipped
  dict incr ::inside_count [list $layer $what]
}
set inside_count {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[clip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout] eq ""} continue
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] x y
        foreach via_box [$via getBoxes] {
          set layer [[$via_box getTechLayer] getName]
          keep $layer [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] [expr {$x + [$via_box xMax]}] \
            [expr {$y + [$via_box yMax]}]] "[$net getName] via shapes"
        }
      } else {
        keep [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "[$net getName] strap pieces"
      }
    }
  }
}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set layer [[$path_shape cget -layer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      keep $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] "signal wire shapes"
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[clip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout] ne ""} {
    error "[$inst getName] ([[$inst getMaster] getName]) stands in the keep-out"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[clip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout] ne ""} {
        error "pin [$bterm getName] stands in the keep-out"
      }
    }
  }
}
set signal_shapes 0
dict for {key count} $inside_count {
  if {[lindex $key 1] eq "signal wire shapes"} {
    incr signal_shapes $count
  }
}
puts "lef: keep-out [join [lmap value $keepout {um $value}]] um, no cell or signal pin, $signal_shapes signal wire shapes"
set by_layer {}
dict for {key count} $inside_count {
  lassign $key layer what
  dict lappend by_layer $layer "$count $what"
}
foreach layer [lsort -dictionary [dict keys $by_layer]] {
  puts "lef: keep-out $layer [join [lsort -index 1 [dict get $by_layer $layer]] {, }]"
}

# OBSTRUCTIONS
# A via's enclosure that lies within a strap adds nothing, so only the shapes that no other covers are written.
proc drop_covered {boxes} {
  set boxes [lsort -unique $boxes]
  set kept {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set covered 0
    foreach other $boxes {
      lassign $other ox0 oy0 ox1 oy1
      if {$other ne $box && $ox0 <= $x0 && $oy0 <= $y0 && $ox1 >= $x1 && $oy1 >= $y1} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend kept $box
    }
  }
  return $kept
}

set obstructions [list "  OBS"]
set outside [list [list 0 0 [lindex $keepout 0] $height] [list [lindex $keepout 0] [lindex $keepout 3] $width $height]]
foreach layer $obstructed_layers {
  lappend obstructions "    LAYER $layer ;"
  foreach box $outside {
    lappend obstructions "      [rect $box]"
  }
  if {[dict exists $inside $layer]} {
    foreach box [drop_covered [dict get $inside $layer]] {
      lappend obstructions "      [rect $box]"
    }
  }
}
lappend obstructions "  END"

set stream [open $view_dir/$design.lef w]
puts $stream [join [concat $header $signal_pins $supply_pins $obstructions [list "END $design" "END LIBRARY"]] \n]
close $stream
puts "lef: written $view_dir/$design.lef"
