# Muxed scan by odb. ASAP7's scan flop SDFH has only QN, like the DFFHQN that synthesis maps to, so a swap keeps
# the function and each chain inverts at every stage.
set ::scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

proc scan_swap_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $old_master]} continue
    set name [$inst getName]
    set twin [$inst getMaster]
    set master [$db findMaster [dict get $::scan_twins $old_master]]
    set scan_flop [odb::dbInst_create $block $master ${name}_scan]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
      error "[$inst getName] ([$master getName]) has no scan twin"
    }
  }
  puts "scan: $swapped flops swapped"
  return $swapped
}

# Chains are cut from the flops sorted by x, so each covers a band of the block. Inside its band a chain runs
# up and down strips of about strip_width, starting at the band's outer edge and ending at its inner edge.
proc scan_stitch {in_ports out_ports {strip_width 6.0}} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set chains [llength $in_ports]
  set count [llength $flops]
  set strip [expr {round($strip_width * [$block getDbUnitsPerMicron])}]
  set lengths {}
  for {set c 0} {$c < $chains} {incr c} {
    set band [lrange $flops [expr {$c * $count / $chains}] [expr {($c + 1) * $count / $chains - 1}]]
    # The outer half of the block starts its chain at the west or east edge, as its scan input lies there.
    if {$c >= $chains / 2} {
      set band [lreverse $band]
    }
    set x0 [lindex $band 0 1]
    set strips {}
    foreach flop $band {
      dict lappend strips [expr {abs([lindex $flop 1] - $x0) / $strip}] $flop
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
    set previous [[$block findBTerm [lindex $in_ports $c]] getNet]
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    scan_drive_port [lindex $out_ports $c] $previous
    lappend lengths [llength $order]
  }
  puts "scan: chain lengths $lengths"
  return $lengths
}

# The scan outputs leave synthesis tied low. The port moves to the chain's last net, and a tie cell left without
# loads is removed.
proc scan_drive_port {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
}
