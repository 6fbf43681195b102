if {![info exists ::env(CELL_ODB)]} {
  error "CELL_ODB names no database"
}
set odb_file $::env(CELL_ODB)
set tile_odb_file [expr {[info exists ::env(CELL_TILE_ODB)] ? $::env(CELL_TILE_ODB) : ""}]
set report_file [expr {[info exists ::env(CELL_REPORT)] ? $::env(CELL_REPORT) : ""}]
interp recursionlimit {} 100000

# CLASSES
# Every placed cell falls in exactly one class, by its master's name. A master that no pattern matches stops the
# script, so that a new cell family is classed by hand before it is counted.
set class_order {
  combinational sequential buffer inverter clock_gate clock_repeater tap fill sram tile
}
set class_titles {
  combinational "logic, combinational"
  sequential "logic, sequential"
  buffer "buffers off the clock tree"
  inverter "inverters off the clock tree"
  clock_gate "clock gates"
  clock_repeater "buffers and inverters on clock nets"
  tap "tap cells"
  fill "fill and decap"
  sram "macros, SRAM"
  tile "macros, tile"
}
set repeater_patterns {BUF* HB* INV* CKINV*}
set sequential_patterns {SDF* DFF* DHL* DLL* ASYNC_DFF*}
set combinational_patterns {
  A2O1A1* A2O1A1O1* AND* AO* AOI* FA* HA* MAJ* MAJI* NAND* NOR* O2A1O1* OA* OAI* OR* XNOR* XOR* TIEHI* TIELO*
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc is_repeater {master} {
  return [expr {[$master getType] eq "CORE" && [matches [$master getName] $::repeater_patterns]}]
}

# The master alone gives every class but the clock repeaters, which are told apart by their nets.
proc master_class {master} {
  set name [$master getName]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    if {[string match fakeram* $name]} {
      return sram
    }
    if {$name eq "attn_tile"} {
      return tile
    }
    error "macro master $name matches no class"
  }
  if {[string match TAPCELL* $name]} {
    set class tap
    set wanted CORE_WELLTAP
  } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
    set class fill
    set wanted CORE_SPACER
  } elseif {[string match ICG* $name]} {
    set class clock_gate
    set wanted CORE
  } elseif {[matches $name $::repeater_patterns]} {
    set class repeater
    set wanted CORE
  } elseif {[matches $name $::sequential_patterns]} {
    set class sequential
    set wanted CORE
  } elseif {[matches $name $::combinational_patterns]} {
    set class combinational
    set wanted CORE
  } else {
    error "master $name ($type) matches no class"
  }
  if {$type ne $wanted} {
    error "master $name is of type $type, not $wanted as its class $class needs"
  }
  return $class
}

# CLOCK NETS
# Clock nets are those of clock sink pins (register, clock gate and macro clock pins), then traced back through
# buffers, inverters and clock gates to the ports. Every buffer and inverter with its input on a clock net is a
# clock repeater, which takes in the dummy loads that hang on the tree.
proc clock_nets {block} {
  set nets {}
  set queue {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend queue $net
    }
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $nets [$net getId]]} continue
    dict set nets [$net getId] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_repeater $master] || [string match ICG* [$master getName]]} {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[is_repeater $master] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          lappend queue [$iterm getNet]
        }
      }
    }
  }
  return $nets
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# PURPOSES
# A buffer's or inverter's purpose is read from the name that the tool that made it gave it, on the last
# level of the instance path. Repair names its buffers after the move (place, rebuffer, split, wire, max_length,
# max_cap, load_slew), hold repair hold, port buffering input and output, the clock tree clkbuf, delaybuf and
# clkload, and the top's clock tree script clkbuf_branch, and the slew repair after global routing groute_slew, eco_slew and
# fix_slew. Yosys names its cells _N_.
set purpose_order {repair hold port clock_tree clock_branch synthesis other}
set purpose_titles {
  repair "placement and timing repair"
  hold "hold repair"
  port "port buffers"
  clock_tree "clock tree (clkbuf, delaybuf, clkload)"
  clock_branch "long-branch clock buffers"
  synthesis "synthesis"
  other "other"
}
set purpose_prefixes {
  clkbuf_branch clock_branch clkbuf clock_tree delaybuf clock_tree clkload clock_tree hold hold input port
  output port place repair rebuffer repair split repair wire repair max_length repair max_cap repair
  max_fanout repair load_slew repair clone repair groute_slew repair eco_slew repair fix_slew repair
}

proc purpose {inst} {
  set name [lindex [split [string map {\\ {}} [$inst getName]] /] end]
  foreach {prefix purpose} $::purpose_prefixes {
    if {[regexp "^${prefix}\[_0-9\]" $name]} {
      return [list $purpose $prefix]
    }
  }
  set leaf [lindex [split $name .] end]
  if {[regexp {^_[0-9]+_$} $leaf] || [string match {$*} $leaf]} {
    return {synthesis yosys}
  }
  regsub -all {[0-9]+} $name N pattern
  return [list other $pattern]
}

# SINKS
# What a buffer or inverter serves is the set of pins that its output reaches through further buffers and
# inverters: register data, scan or other pins, clock pins, clock gate enables, SRAM and tile inputs, other
# logic, and output ports.
set sink_order {sram tile reg_d reg_si reg_other gate_en logic port clock none mixed}
set sink_titles {
  sram "SRAM input" tile "tile input" reg_d "register D" reg_si "register SI" reg_other "register, other pin"
  gate_en "clock gate enable" logic "logic" port "output port" clock "clock pins" none "nothing"
  mixed "more than one kind"
}

proc pin_sink {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set class [dict get $::master_classes [$master getName]]
  set pin [[$iterm getMTerm] getName]
  if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
    return clock
  }
  switch -- $class {
    sram { return sram }
    tile { return tile }
    clock_gate { return gate_en }
    sequential {
      if {$pin eq "D"} {
        return reg_d
      }
      if {$pin eq "SI"} {
        return reg_si
      }
      return reg_other
    }
    combinational { return logic }
  }
  error "[$inst getName] pin $pin is a sink of unknown kind"
}

proc net_sinks {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set id [$net getId]
  if {[dict exists $::net_sink_memo $id]} {
    return [dict get $::net_sink_memo $id]
  }
  dict set ::net_sink_memo $id {}
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      dict set sinks port 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater [$inst getMaster]]} {
      foreach sink [net_sinks [output_net $inst]] {
        dict set sinks $sink 1
      }
    } else {
      dict set sinks [pin_sink $iterm] 1
    }
  }
  dict set ::net_sink_memo $id [dict keys $sinks]
  return [dict keys $sinks]
}

proc sink_kind {inst} {
  set sinks [net_sinks [output_net $inst]]
  if {[llength $sinks] == 0} {
    return none
  }
  if {[llength $sinks] > 1} {
    return mixed
  }
  return [lindex $sinks 0]
}

proc sink_mix {inst} {
  return [join [lsort [net_sinks [output_net $inst]]] " and "]
}

# HOLD CHAINS
# A chain is a run of hold buffers in series. Its length is counted from the first hold buffer, whose input
# is driven by something else.
proc hold_depth {inst} {
  set name [$inst getName]
  if {[dict exists $::hold_depth_memo $name]} {
    return [dict get $::hold_depth_memo $name]
  }
  set depth 1
  set net [input_net $inst]
  if {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set previous [$driver getInst]
    if {[dict exists $::hold_buffers [$previous getName]]} {
      set depth [expr {[hold_depth $previous] + 1}]
    }
  }
  dict set ::hold_depth_memo $name $depth
  return $depth
}

# COUNT
proc count_level {file} {
  if {![file exists $file]} {
    error "$file is missing"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  if {$block eq "NULL"} {
    error "$file holds no block"
  }
  set ::master_classes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $::master_classes [$master getName]]} {
      dict set ::master_classes [$master getName] [master_class $master]
    }
  }
  set clock [clock_nets $block]
  set ::net_sink_memo {}
  set ::hold_buffers {}
  set ::hold_depth_memo {}
  set classes {}
  set purposes {}
  set prefixes {}
  set matrix {}
  set hold_sinks {}
  set hold_mixes {}
  set insts 0
  foreach class $::class_order {
    dict set classes $class 0
  }
  foreach inst [$block getInsts] {
    incr insts
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} {
      error "[$inst getName] is [$inst getPlacementStatus]"
    }
    set master [$inst getMaster]
    set class [dict get $::master_classes [$master getName]]
    if {$class eq "repeater"} {
      set net [input_net $inst]
      if {$net ne "NULL" && [dict exists $clock [$net getId]]} {
        set class clock_repeater
      } elseif {[matches [$master getName] {INV* CKINV*}]} {
        set class inverter
      } else {
        set class buffer
      }
    }
    if {$class ni $::class_order} {
      error "[$inst getName] ([$master getName]) fell in no class"
    }
    dict incr classes $class
    if {$class in {buffer inverter clock_repeater}} {
      lassign [purpose $inst] use prefix
      if {$use eq "other" && [value $purposes "other buffer"] + [value $purposes "other inverter"] \
        + [value $purposes "other clock_repeater"] < 20} {
        puts "other buffer or inverter: [$inst getName] ([$master getName])"
      }
      set kind [sink_kind $inst]
      dict incr purposes "$use $class"
      dict incr prefixes "$use $prefix"
      dict incr matrix "$use $kind"
      if {$use eq "hold"} {
        dict set ::hold_buffers [$inst getName] $inst
        dict incr hold_sinks $kind
        if {$kind eq "mixed"} {
          dict incr hold_mixes [sink_mix $inst]
        }
      }
    }
  }

  set chains {}
  set in_series 0
  foreach {name inst} $::hold_buffers {
    set output [output_net $inst]
    set ends 1
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [dict exists $::hold_buffers [[$iterm getInst] getName]]} {
          set ends 0
        }
      }
    }
    set depth [hold_depth $inst]
    if {$depth > 1} {
      incr in_series
    }
    if {$ends} {
      dict incr chains $depth
    }
  }

  # TOTALS
  set total [tcl::mathop::+ {*}[dict values $classes]]
  if {$total != $insts} {
    error "classes hold $total cells, the block $insts"
  }
  set repeaters 0
  foreach class {buffer inverter clock_repeater} {
    incr repeaters [dict get $classes $class]
  }
  foreach {name table} [list purposes $purposes matrix $matrix prefixes $prefixes] {
    set sum [tcl::mathop::+ 0 {*}[dict values $table]]
    if {$sum != $repeaters} {
      error "the $name table holds $sum buffers and inverters, the classes $repeaters"
    }
  }
  set hold_total [dict size $::hold_buffers]
  if {[tcl::mathop::+ 0 {*}[dict values $hold_sinks]] != $hold_total} {
    error "hold buffers by sink do not add up to $hold_total"
  }
  set top_name [$block getName]
  odb::dbDatabase_destroy $db
  return [dict create design $top_name file $file classes $classes purposes $purposes prefixes $prefixes \
    matrix $matrix hold_sinks $hold_sinks hold_mixes $hold_mixes hold_total $hold_total chains $chains in_series $in_series]
}

proc say {line} {
  puts $line
  lappend ::report_lines $line
}

proc value {table key} {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
}

proc print_level {level} {
  set classes [dict get $level classes]
  set total [tcl::mathop::+ {*}[dict values $classes]]
  say ""
  say "[dict get $level design] ([dict get $level file])"
  say ""
  say [format "%-40s %9s" "placed cells by class" cells]
  foreach class $::class_order {
    say [format "%-40s %9d" [dict get $::class_titles $class] [dict get $classes $class]]
  }
  set standard [expr {$total - [dict get $classes tap] - [dict get $classes fill] - [dict get $classes sram] \
    - [dict get $classes tile]}]
  say [format "%-40s %9d" "standard cells without taps and fill" $standard]
  say [format "%-40s %9d" "all placed cells" $total]

  say ""
  say [format "%-40s %9s %9s %9s %9s" "buffers and inverters by purpose" buffers inverters clock all]
  set purposes [dict get $level purposes]
  foreach use $::purpose_order {
    set row {}
    foreach class {buffer inverter clock_repeater} {
      lappend row [value $purposes "$use $class"]
    }
    say [format "%-40s %9d %9d %9d %9d" [dict get $::purpose_titles $use] {*}$row [tcl::mathop::+ {*}$row]]
  }
  set prefixes [dict get $level prefixes]
  foreach key [lsort [dict keys $prefixes]] {
    say [format "  %-38s %9d" [join $key ", "] [dict get $prefixes $key]]
  }

  say ""
  say "buffers and inverters by purpose and by what their outputs reach"
  set header [format "%-14s" purpose]
  foreach kind $::sink_order {
    append header [format " %9s" $kind]
  }
  say $header
  set matrix [dict get $level matrix]
  foreach use $::purpose_order {
    set line [format "%-14s" $use]
    foreach kind $::sink_order {
      append line [format " %9d" [value $matrix "$use $kind"]]
    }
    say $line
  }
  say "  [join [lmap kind $::sink_order {string cat $kind " " [dict get $::sink_titles $kind]}] {, }]"

  say ""
  say [format "%-40s %9d" "hold buffers" [dict get $level hold_total]]
  foreach kind $::sink_order {
    set count [value [dict get $level hold_sinks] $kind]
    if {$count} {
      say [format "  in front of %-27s %9d" [dict get $::sink_titles $kind] $count]
    }
  }
  set mixes [dict get $level hold_mixes]
  foreach mix [lsort [dict keys $mixes]] {
    say [format "    %-36s %9d" $mix [dict get $mixes $mix]]
  }
  say [format "  %-38s %9d" "in series behind another hold buffer" [dict get $level in_series]]
  set chains [dict get $level chains]
  foreach depth [lsort -integer [dict keys $chains]] {
    say [format "  %-38s %9d" "chain ends after $depth in series" [dict get $chains $depth]]
  }
}

# REPORT
# The file is written only once every table has added up.
set report_lines {}
set level [count_level $odb_file]
print_level $level
if {$tile_odb_file ne ""} {
  set tile_level [count_level $tile_odb_file]
  print_level $tile_level
  set tiles [dict get $level classes tile]
  if {$tiles == 0} {
    error "$odb_file holds no tile"
  }
  say ""
  say [format "%-40s %9s %9s %9s" "whole design" tile top "$tiles x tile + top"]
  set sums {}
  foreach class $::class_order {
    set tile_count [dict get $tile_level classes $class]
    set top_count [dict get $level classes $class]
    if {$class eq "tile"} {
      set whole 0
    } else {
      set whole [expr {$tiles * $tile_count + $top_count}]
    }
    lappend sums $whole
    say [format "%-40s %9d %9d %9d" [dict get $::class_titles $class] $tile_count $top_count $whole]
  }
  set standard {}
  foreach entry [list $tile_level $level] {
    set counts [dict get $entry classes]
    lappend standard [expr {[tcl::mathop::+ {*}[dict values $counts]] - [dict get $counts tap] \
      - [dict get $counts fill] - [dict get $counts sram] - [dict get $counts tile]}]
  }
  lassign $standard tile_standard top_standard
  say [format "%-40s %9d %9d %9d" "standard cells without taps and fill" $tile_standard $top_standard \
    [expr {$tiles * $tile_standard + $top_standard}]]
  say [format "%-40s %9s %9s %9d" "all placed cells, tiles opened" "" "" [tcl::mathop::+ {*}$sums]]
}
if {$report_file ne ""} {
  file mkdir [file dirname $report_file]
  set stream [open $report_file w]
  puts $stream [join $report_lines \n]
  close $stream
}
