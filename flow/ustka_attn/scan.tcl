# Top chains by odb, after global placement. Chain c (0 to 7) already runs in the RTL from scan_in[c] through
# both chains of tiles 2c and 2c + 1. Here it goes on from the last tile's scan_out[1] through a share of the top's
# core_clk flops to scan_out[c]. The share of chain c lies in the half and the quarter of the die where its tiles
# are: the west half of the flops for even c, the east half for odd c, and north to south as c grows. Chain 8 runs through the ring_clk flops.

# Flops in strips of strip_width along x, from the east end to the west end of the group, up and down in turn, so
# that a chain ends near the west edge where its scan output is.
proc scan_serpentine {flops strip_width} {
  set strip [expr {round($strip_width * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set east [tcl::mathfunc::max {*}[lmap flop $flops {lindex $flop 1}]]
  set strips {}
  foreach flop $flops {
    dict lappend strips [expr {($east - [lindex $flop 1]) / $strip}] $flop
  }
  set order {}
  set upward 1
  foreach index [lsort -integer [dict keys $strips]] {
    set column [lsort -integer -index 2 [dict get $strips $index]]
    if {!$upward} {
      set column [lreverse $column]
    }
    lappend order {*}$column
    set upward [expr {!$upward}]
  }
  # A chain must not end on a synchronizer's first stage.
  if {[string match *stage1_q* [[lindex $order end 0] getName]] && [llength $order] > 1} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }
  return $order
}

proc scan_link {first order out_port} {
  set previous $first
  foreach flop $order {
    [[lindex $flop 0] findITerm SI] connect $previous
    set previous [[[lindex $flop 0] findITerm QN] getNet]
  }
  scan_drive_port $out_port $previous
}

# The clock port that reaches a flop, through clock gates and buffers. Before the tree there are few of either.
proc scan_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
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
  error "scan: no clock port found for [$inst getName]"
}

# The middle of a port's pin, in database units.
proc scan_port_center {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "scan: port $name has no pin shape"
}

# Whether a flop's clock pin sits on the clock port's own net, with no gate or buffer between.
proc scan_on_clock_port {inst port} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  return 0
}

proc scan_stitch_top {core_chains ring_chain {strip_width 6.0}} {
  set block [ord::get_db_block]
  set core {}
  set ring {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    switch [scan_clock_port $inst] {
      core_clk { lappend core [list $inst $x $y] }
      ring_clk { lappend ring [list $inst $x $y] }
      default { error "scan: [$inst getName] is clocked by neither core_clk nor ring_clk" }
    }
  }

  # Tails: each core chain ends on the flop nearest its scan_out pin that takes core_clk straight from the port,
  # as the fabric port registers do. Ending on the last flop of its share, chain 1 ended in the middle of the die
  # on a gated branch, whose clock came 158 ps after the mean of the port registers at SS (run top-remap).
  set tails {}
  for {set c 0} {$c < $core_chains} {incr c} {
    lassign [scan_port_center "scan_out\[$c\]"] port_x port_y
    set best -1
    set index 0
    foreach flop $core {
      set inst [lindex $flop 0]
      if {[string match *stage1_q* [$inst getName]] || ![scan_on_clock_port $inst core_clk]} {
        incr index
        continue
      }
      set distance [expr {abs([lindex $flop 1] - $port_x) + abs([lindex $flop 2] - $port_y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    if {$best < 0} {
      error "scan: no flop on the core_clk port net for the tail of chain $c"
    }
    lappend tails [lindex $core $best]
    set core [lreplace $core $best $best]
  }

  # Core chains: halves of equal count by x, then quarters of each half by y from the north.
  set core [lsort -integer -index 1 $core]
  set count [llength $core]
  set halves [list [lrange $core 0 [expr {$count / 2 - 1}]] [lrange $core [expr {$count / 2}] end]]
  set quarters [expr {$core_chains / 2}]
  set lengths {}
  for {set c 0} {$c < $core_chains} {incr c} {
    set half [lsort -integer -decreasing -index 2 [lindex $halves [expr {$c % 2}]]]
    set part [expr {$c / 2}]
    set count [llength $half]
    set group [lrange $half [expr {$part * $count / $quarters}] [expr {($part + 1) * $count / $quarters - 1}]]
    set tile [$block findInst "g_lane\\\[[expr {2 * $c + 1}]\\\].u_tile"]
    if {$tile eq "NULL"} {
      error "scan: no tile for lane [expr {2 * $c + 1}]"
    }
    set tile_out [$tile findITerm {scan_out[1]}]
    set first [$tile_out getNet]
    if {$first eq "NULL"} {
      set first [odb::dbNet_create $block "scan_tile_out_$c"]
      $tile_out connect $first
    }
    scan_link $first [concat [scan_serpentine $group $strip_width] [list [lindex $tails $c]]] "scan_out\[$c\]"
    lappend lengths [expr {[llength $group] + 1}]
  }

  # Ring chain: from scan_in and back to scan_out on the north edge.
  set first [[$block findBTerm "scan_in\[$ring_chain\]"] getNet]
  scan_link $first [scan_serpentine $ring $strip_width] "scan_out\[$ring_chain\]"
  lappend lengths [llength $ring]
  puts "scan: top flops per chain $lengths"
  return $lengths
}
