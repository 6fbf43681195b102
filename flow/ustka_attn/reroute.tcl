# Routing helpers of the stages that route a placed and routed top again: the ECO's route and the post-route round.

# A cell pin by the name that the router writes.
proc pin_iterm {name} {
  set block [ord::get_db_block]
  set split [string last / $name]
  if {$split < 1} {
    error "reroute: '$name' is not a cell pin"
  }
  set inst_name [string range $name 0 [expr {$split - 1}]]
  set pin_name [string range $name [expr {$split + 1}] end]
  # The router may write a name with or without the escapes of its bus brackets.
  foreach candidate [list $inst_name [string map {\\ {}} $inst_name] [string map {[ \\[ ] \\]} $inst_name]] {
    if {[set inst [$block findInst $candidate]] ne "NULL"} {
      if {[set iterm [$inst findITerm $pin_name]] ne "NULL"} {
        return $iterm
      }
    }
  }
  error "reroute: the database has no pin $name"
}

# Takes up the wires of the named signal nets, and returns how many had wires.
proc take_up_wires {names} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name [lsort -unique $names] {
    if {[set net [$block findNet $name]] eq "NULL"} {
      error "reroute: the database has no net $name"
    }
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# The signal nets that a router report names, from its "srcs:" lines (one marker a violation, each with its
# sources). A report whose markers do not each have one line of sources is an error.
proc report_nets {report} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set markers [regexp -all -line {^\s*violation type:} $text]
  set names {}
  foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach token [regexp -all -inline {\S+} $sources] {
      if {[string match net:* $token]} {
        # The report writes a name as the database holds it, bus brackets escaped.
        set name [string range $token 4 end]
        if {[set net [[ord::get_db_block] findNet $name]] eq "NULL"} {
          error "$report names net $name, which the database does not have"
        }
        if {[$net getSigType] ni {POWER GROUND}} {
          dict set names $name 1
        }
      }
    }
  }
  set sourced [regexp -all -line {^\s*srcs:} $text]
  if {$sourced != $markers} {
    error "$report has $markers violations and $sourced lists of sources"
  }
  if {$markers && ![dict size $names]} {
    puts "reroute: the $markers violations in $report name no signal net"
  }
  return [list $markers [dict keys $names]]
}

# PINS WITHOUT ACCESS
# The router stops with DRT-1231 when it finds a pin without an access point. In the release build it stopped so
# on query_valid$_SDFF_PN0_/D, a pin of an untouched net, 50% into the first pass of any detailed route of the
# route stage's database in a new session, even with nothing changed. Run again in the same session, with that
# cell's nets taken up, the route got past the pin but did not converge: 51,904 violations after the first pass
# and 19,542 after the eighth, against 16,263 at half of the first pass before the stop (runs/release-1.0).
# So the stage notes the pins in a file and ends with status 3, and flow/lib/reroute starts it again in a new
# session. There the wires of every net on the noted pins' cells are taken up before the route. Any other error
# stops the stage, and so does a pin noted before, or one that the database does not have.
proc noaccess_file {stage} {
  return $::block_dir/reports/${stage}_noaccess.txt
}

proc noted_pins {stage} {
  if {![file exists [noaccess_file $stage]]} {
    return {}
  }
  set stream [open [noaccess_file $stage]]
  set names [lsearch -all -inline -not [split [read $stream] \n] {}]
  close $stream
  return $names
}

proc cell_nets {pin_names} {
  set names {}
  foreach name $pin_names {
    foreach iterm [[[pin_iterm $name] getInst] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      lappend names [$net getName]
    }
  }
  return [lsort -unique $names]
}

proc reroute_detailed {stage args} {
  set noted [noted_pins $stage]
  if {[llength $noted]} {
    set nets [cell_nets $noted]
    set destroyed [take_up_wires $nets]
    puts "$stage: pins noted without access in an earlier session: [join $noted {, }]; wires of $destroyed of\
      their cells' [llength $nets] nets taken up"
  }
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$args} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  set names {}
  foreach {- name} [regexp -all -inline -line {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend names $name
  }
  if {![string match *DRT-1231* $message] || ![llength $names]} {
    error $message
  }
  foreach name $names {
    pin_iterm $name
    if {$name in $noted} {
      error "$stage: DRT-1231 on $name again, with its cell's nets taken up"
    }
  }
  set stream [open [noaccess_file $stage] a]
  puts $stream [join $names \n]
  close $stream
  puts "$stage: DRT-1231 on [join $names {, }]; noted in [noaccess_file $stage], the stage ends to be run again"
  exit 3
}

# TILE-EDGE STRIPS
# A tile's abstract obstructs M1 to M5 but for a strip along its pin edge and the edges beside it (1.08 um on the
# west and east, 0.91 um on the north). The router uses those strips as channels, and where it puts a via on a
# track within reach of the obstruction, the via's enclosure ends short of the spacing that the obstruction asks:
# in run build-3 the route stage's last two violations were a VIA34 on an M3 track 1.05 um inside tile 9's west
# edge, its M4 enclosure 7 nm from the obstruction, and the ECO route's last two the same at tile 6, 43 nm from
# it, against the 72 nm that M4 asks beside wide metal (runs/build-3.rst). Each strip gets an obstruction of its
# inner 0.1 um on the layers that run along it (M3 and M5 in a west or east strip, M4 in a north or south one),
# so that no via lands on those tracks. Returns the obstructions as {layer x0 y0 x1 y1} in database units.
proc tile_strip_bands {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round(0.1 * $dbu)}]
  set least [expr {round(0.3 * $dbu)}]
  set bands {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "attn_tile"} continue
    set obs ""
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M3"} {
        if {$obs ne ""} {
          error "reroute: attn_tile has more than one M3 obstruction"
        }
        set obs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {$obs eq ""} {
      error "reroute: attn_tile has no M3 obstruction"
    }
    lassign $obs ox0 oy0 ox1 oy1
    set bbox [$inst getBBox]
    lassign [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] bx0 by0 bx1 by1
    switch [$inst getOrient] {
      R0 { set rect [list [expr {$bx0 + $ox0}] [expr {$by0 + $oy0}] [expr {$bx0 + $ox1}] [expr {$by0 + $oy1}]] }
      MY { set rect [list [expr {$bx1 - $ox1}] [expr {$by0 + $oy0}] [expr {$bx1 - $ox0}] [expr {$by0 + $oy1}]] }
      MX { set rect [list [expr {$bx0 + $ox0}] [expr {$by1 - $oy1}] [expr {$bx0 + $ox1}] [expr {$by1 - $oy0}]] }
      R180 { set rect [list [expr {$bx1 - $ox1}] [expr {$by1 - $oy1}] [expr {$bx1 - $ox0}] [expr {$by1 - $oy0}]] }
      default { error "reroute: tile [$inst getName] has orientation [$inst getOrient]" }
    }
    lassign $rect x0 y0 x1 y1
    if {$x0 - $bx0 >= $least} {
      foreach layer {M3 M5} { lappend bands [list $layer [expr {$x0 - $band}] $y0 $x0 $y1] }
    }
    if {$bx1 - $x1 >= $least} {
      foreach layer {M3 M5} { lappend bands [list $layer $x1 $y0 [expr {$x1 + $band}] $y1] }
    }
    if {$y0 - $by0 >= $least} {
      lappend bands [list M4 $x0 [expr {$y0 - $band}] $x1 $y0]
    }
    if {$by1 - $y1 >= $least} {
      lappend bands [list M4 $x0 $y1 $x1 [expr {$y1 + $band}]]
    }
  }
  return $bands
}

# The signal nets whose wires come within MARGIN of a band on its layer: segments by their centre lines widened
# by MARGIN, vias by their position widened by MARGIN on both of their layers.
proc nets_near_bands {bands margin} {
  set by_layer {}
  foreach entry $bands {
    lassign $entry layer x0 y0 x1 y1
    dict lappend by_layer $layer [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] \
      [expr {$y1 + $margin}]]
  }
  set near {}
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} continue
    $decoder begin $wire
    set layer ""
    set previous {}
    set hit 0
    while {!$hit} {
      set op [$decoder next]
      if {$op == $::odb::dbWireDecoder_END_DECODE} break
      if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
          $::odb::dbWireDecoder_VWIRE]} {
        set layer [[$decoder getLayer] getName]
        set previous {}
      } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {[llength $previous] && [dict exists $by_layer $layer]} {
          lassign $previous px py
          lassign $point qx qy
          foreach box [dict get $by_layer $layer] {
            lassign $box x0 y0 x1 y1
            if {max($px, $qx) >= $x0 && min($px, $qx) <= $x1 && max($py, $qy) >= $y0 && min($py, $qy) <= $y1} {
              set hit 1
              break
            }
          }
        }
        set previous $point
      } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
        set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        if {[llength $previous]} {
          lassign $previous px py
          foreach via_layer [list $bottom $top] {
            if {![dict exists $by_layer $via_layer]} continue
            foreach box [dict get $by_layer $via_layer] {
              lassign $box x0 y0 x1 y1
              if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
                set hit 1
                break
              }
            }
          }
        }
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
      }
    }
    if {$hit} {
      lappend near [$net getName]
    }
  }
  return $near
}
