# Slew repair on the wires that the timer has, for the stages that repair after global routing (global route,
# ECO and post-route round). The stage sets ::slew_stage, which names its messages and its buffers.
if {![info exists ::slew_stage]} {
  error "slew.tcl: ::slew_stage is not set"
}

# SLEW
# repair_design models a net by its Steiner tree, so it does not see slew that comes from a routed detour. At the
# end of run top-resist's global route, 219 nets stayed over the limit after it had "repaired" them: the K/V and
# query stations' last inverter (INVx1) drives two tiles of a column, 87 um apart across the lower tile, and read
# 501 ps on global-route wires against 234 ps on the Steiner estimate. Each driver of a pin still over the limit on
# the wires that the timer has is given the next larger cell of its function and Vt, pass by pass, until none is
# left or no driver can grow. Clock nets, the tree's own, and macro outputs are left alone.
proc slew_violators {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set text [utl::redirectStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)\s*$} $line -> name]} {
      lappend pins $name
    } elseif {[string match *VIOLATED* $line]} {
      error "$::slew_stage: unparsed slew report line '$line'"
    }
  }
  return [lsort -unique $pins]
}

proc next_larger_cell {lib_cell} {
  lassign [split [get_full_name $lib_cell] /] library name
  if {![regexp {^(.+?)x\d+(?:p\d+)?f?_ASAP7_75t_(L|R|SL)$} $name -> function vt]} {
    return ""
  }
  set area [get_property $lib_cell area]
  set best ""
  set best_area 0
  foreach other [get_lib_cells $library/${function}x*_ASAP7_75t_$vt] {
    set other_name [get_name $other]
    if {![regexp "^[string map {+ \\+} $function]x\\d+(?:p\\d+)?f?_ASAP7_75t_$vt\$" $other_name]} continue
    if {[string match *x1p*_ASAP7* $other_name] || [string match *xp*_ASAP7* $other_name]} continue
    set other_area [get_property $other area]
    if {$other_area <= $area} continue
    if {$best eq "" || $other_area < $best_area} {
      set best $other
      set best_area $other_area
    }
  }
  return $best
}

proc upsize_slew_drivers {passes} {
  set resized 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set count [sta::max_slew_violation_count]
    set pins [slew_violators]
    if {$count != [llength $pins]} {
      error "$::slew_stage: the timer counts $count slew violations and its report lists [llength $pins]"
    }
    if {!$count} break
    set drivers {}
    foreach name $pins {
      set net [get_nets -of_objects [get_pins $name]]
      if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
      foreach driver [get_pins -of_objects $net -filter "direction==output"] {
        set cell [get_cells -of_objects $driver]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
        dict set drivers [get_full_name $cell] $cell
      }
    }
    set grown 0
    dict for {name cell} $drivers {
      set larger [next_larger_cell [get_lib_cells -of_objects $cell]]
      if {$larger eq ""} continue
      replace_cell $cell $larger
      incr grown
    }
    puts "$::slew_stage: slew pass $pass, $count pins over the limit, [dict size $drivers] drivers, $grown given a larger cell"
    incr resized $grown
    if {!$grown} break
  }
  puts "$::slew_stage: [sta::max_slew_violation_count] pins over the slew limit after $resized resizes"
}

# A net whose slew stays over the limit with the largest driver of its kind is long: in run top-fix the 21 pins
# left were the normalizer's row_acc AO221x2 nets, BUFx24 nets of 120 to 150 um, and station inverters that
# drive two tiles of a column 87 um apart. Such a net gets a buffer between its driver and its far loads, those
# more than a third of the span from the driver, at 45% of the way to their centre. Tried in a scratch session on
# run top-fix's ECO database, buffers so placed left no pin over the limit on global-route wires. Clock nets and
# nets driven by a macro or a port are left alone.
# A point that falls on a macro (a tile or an SRAM) moves to the nearest point 2 um outside its edge, so that the
# legalizer finds rows close by: the middle of a tile is some 35 um from its nearest row.
proc outside_macros {x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu) - 2.0}]
    set y0 [expr {[$box yMin] / double($dbu) - 2.0}]
    set x1 [expr {[$box xMax] / double($dbu) + 2.0}]
    set y1 [expr {[$box yMax] / double($dbu) + 2.0}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set best [lindex [lsort -real -index 0 [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]] 0]
    lassign $best - x y
  }
  return [list $x $y]
}

proc split_slew_nets {} {
  set block [ord::get_db_block]
  # The nets are gathered first, since a pin that a buffer takes over is on a new net.
  set nets {}
  foreach name [slew_violators] {
    set db_net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
    if {[$db_net getSigType] ne "CLOCK"} {
      dict set nets [$db_net getName] $db_net
    }
  }
  # The buffers are numbered over the session, so that a second call names no buffer twice.
  if {![info exists ::slew_splits]} {
    set ::slew_splits 0
  }
  set first $::slew_splits
  dict for {net_name db_net} $nets {
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
    lassign [$driver getAvgXY] - dx dy
    set loads {}
    set far 0
    foreach iterm [$db_net getITerms] {
      if {$iterm eq $driver} continue
      lassign [$iterm getAvgXY] - x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      lappend loads [list $iterm $x $y $distance]
      set far [expr {max($far, $distance)}]
    }
    set moved {}
    set sx 0
    set sy 0
    foreach load $loads {
      lassign $load iterm x y distance
      if {$distance > $far / 3.0} {
        lappend moved [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
    }
    if {![llength $moved]} continue
    set dbu [$block getDbUnitsPerMicron]
    set bx [expr {($dx + 0.45 * ($sx / [llength $moved] - $dx)) / double($dbu)}]
    set by [expr {($dy + 0.45 * ($sy / [llength $moved] - $dy)) / double($dbu)}]
    lassign [outside_macros $bx $by] bx by
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $moved -location [list $bx $by] \
      -buffer_name ${::slew_stage}_slew_buf_$::slew_splits -net_name ${::slew_stage}_slew_net_$::slew_splits
    puts [format "$::slew_stage: net %s, %.0f um from its driver, %d of %d loads behind ${::slew_stage}_slew_buf_%d at (%.1f, %.1f)" \
      [$db_net getName] [expr {$far / double($dbu)}] [llength $moved] [llength $loads] $::slew_splits $bx $by]
    incr ::slew_splits
  }
  puts "$::slew_stage: [expr {$::slew_splits - $first}] nets split by a buffer"
}

# SLVT TWINS
# A cell's SLVT twin has its layout apart from the implant, so a driver swapped to it keeps its place and its net's
# wires. In run top-split the post-route round gave place12773's net (321.5 ps on the ECO's wires) an INVx4 for its
# INVx3; the larger cell was legalized, its net routed again on lower layers (3.6 to 6.3 kohm for the same 43 fF)
# and read 381.6 ps. Swapping the drivers of that database's nine pins over the limit at SS to their SLVT twins, on
# its own extracted wires, took five under the limit with setup and hold unchanged (runs/top-split.rst). So the
# stages that repair on routed wires swap first, and resize only what is left. Returns the swapped cells, each
# as its name, the cell and its old library cell, so that a stage can put them back.
proc swap_slew_drivers_vt {passes} {
  set swapped {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set count [sta::max_slew_violation_count]
    set pins [slew_violators]
    if {$count != [llength $pins]} {
      error "$::slew_stage: the timer counts $count slew violations and its report lists [llength $pins]"
    }
    if {!$count} break
    set drivers {}
    foreach name $pins {
      set net [get_nets -of_objects [get_pins $name]]
      if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
      foreach driver [get_pins -of_objects $net -filter "direction==output"] {
        set cell [get_cells -of_objects $driver]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
        dict set drivers [get_full_name $cell] $cell
      }
    }
    set grown 0
    dict for {name cell} $drivers {
      set lib_cell [get_lib_cells -of_objects $cell]
      if {![regexp {^(.+)_ASAP7_75t_(L|R)$} [get_name $lib_cell] -> base]} continue
      set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
      if {![llength $twin]} continue
      lappend swapped [list $name $cell $lib_cell]
      replace_cell $cell [lindex $twin 0]
      incr grown
    }
    puts "$::slew_stage: SLVT pass $pass, $count pins over the limit, [dict size $drivers] drivers, $grown swapped"
    if {!$grown} break
  }
  puts "$::slew_stage: [sta::max_slew_violation_count] pins over the slew limit after [llength $swapped] SLVT swaps"
  return $swapped
}
