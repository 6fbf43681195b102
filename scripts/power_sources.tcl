set toml signoff/ustka_attn.toml
read_db $::env(BLOCK_DIR)/3_pdn.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $micron}]
set die_height [expr {double([$die yMax]) / $micron}]

# BUMPS
# Each rail has a 16 um bump every 50 um in both directions, and the two rails are offset by 25 um. Only bumps
# that lie whole on the die are kept.
set pitch 50.0
set bump 16.0
set first {VDD 25.0 VSS 50.0}

# M9 STRAPS
# Each strap as its centre line and its extent, since straps end at the keep-out.
proc strap_boxes {net_name} {
  set boxes {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend boxes [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] \
        [expr {double([$box yMin]) / $::micron}] [expr {double([$box yMax]) / $::micron}]]
    }
  }
  return [lsort -real -index 0 $boxes]
}

# KEEP-OUT
# The floorplan obstructs M9 over the keep-out, and no bump stands there.
set keepouts {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M9"} continue
  lappend keepouts [list [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
    [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
}
if {![llength $keepouts]} {
  error "the floorplan has no M9 obstruction over the keep-out"
}
proc in_keepout {x y half} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x + $half > $x0 && $x - $half < $x1 && $y + $half > $y0 && $y - $half < $y1} {
      return 1
    }
  }
  return 0
}

set lines {}
foreach net {VDD VSS} {
  set straps [strap_boxes $net]
  if {![llength $straps]} {
    error "$net has no M9 straps"
  }
  set points {}
  set skipped 0
  for {set y [dict get $first $net]} {$y + $bump / 2 <= $die_height} {set y [expr {$y + $pitch}]} {
    for {set x [dict get $first $net]} {$x + $bump / 2 <= $die_width} {set x [expr {$x + $pitch}]} {
      if {[in_keepout $x $y [expr {$bump / 2}]]} {
        incr skipped
        continue
      }
      set fed 0
      foreach strap $straps {
        lassign $strap center y0 y1
        if {abs($center - $x) > $bump / 2} continue
        foreach along {-6 0 6} {
          set point_y [expr {$y + $along}]
          if {$point_y < $y0 || $point_y > $y1} continue
          set point [format {["M9", %.2f, %g]} $center $point_y]
          if {$point ni $points} {
            lappend points $point
          }
          incr fed
        }
      }
      if {!$fed} {
        error "the $net bump at $x $y lies over no $net strap"
      }
    }
  }
  puts "power_sources: $net $skipped bumps over the keep-out left out"
  lappend lines "$net = \["
  for {set i 0} {$i < [llength $points]} {incr i 4} {
    lappend lines "  [join [lrange $points $i [expr {$i + 3}]] {, }],"
  }
  lappend lines "\]"
  puts "power_sources: $net [llength $points] points"
}

# CONFIGURATION
set stream [open $toml]
set text [read $stream]
close $stream
set start [string first "\[power.sources\]" $text]
if {$start < 0} {
  error "$toml has no \[power.sources\] table"
}
set head [string range $text 0 [expr {$start - 1}]]
set stream [open $toml w]
puts $stream "$head\[power.sources\]\n[join $lines \n]"
close $stream
