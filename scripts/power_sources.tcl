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
proc strap_centers {net_name} {
  set centers {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend centers [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}]
    }
  }
  return [lsort -real -unique $centers]
}

set lines {}
foreach net {VDD VSS} {
  set straps [strap_centers $net]
  if {![llength $straps]} {
    error "$net has no M9 straps"
  }
  set points {}
  for {set y [dict get $first $net]} {$y + $bump / 2 <= $die_height} {set y [expr {$y + $pitch}]} {
    for {set x [dict get $first $net]} {$x + $bump / 2 <= $die_width} {set x [expr {$x + $pitch}]} {
      set fed 0
      foreach strap $straps {
        if {abs($strap - $x) > $bump / 2} continue
        foreach along {-6 0 6} {
          lappend points [format {["M9", %.2f, %g]} $strap [expr {$y + $along}]]
        }
        incr fed
      }
      if {!$fed} {
        error "the $net bump at $x $y lies over no $net strap"
      }
    }
  }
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
