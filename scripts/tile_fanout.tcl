source flow/lib/flow.tcl
source flow/attn_tile/setup.tcl

set input $block_dir/4_place.odb
if {[info exists ::env(FANOUT_INPUT)]} {
  set input $::env(FANOUT_INPUT)
}
set limit 32
if {![file exists $input]} {
  error "$input is missing"
}

# READ
if {[file extension $input] eq ".v"} {
  read_platform {ss}
  read_verilog $input
  link_design $design
} else {
  open_stage $input {ss}
}
set block [ord::get_db_block]

# LOGICAL FANOUT
# Sinks are input pins and output ports reached through buffers and inverters. Clock pins and the scan SI pins
# of the chains are left out.
proc is_repeater {master} {
  set cell [sta::find_liberty_cell [$master getName]]
  return [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
}

proc logical_sinks {net} {
  set sinks [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater [$inst getMaster]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr sinks [logical_sinks [$output getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] ni {CLK SI}} {
      incr sinks
    }
  }
  return $sinks
}

set fanouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  set sinks 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr sinks [logical_sinks [$iterm getNet]]
    }
  }
  lappend fanouts [list $sinks [$inst getName] [$master getName]]
}
if {[llength $fanouts] == 0} {
  error "$input holds no flops"
}

# REPORT
set fanouts [lsort -integer -decreasing -index 0 $fanouts]
puts "worst logical fanout of [llength $fanouts] flops in $input"
foreach entry [lrange $fanouts 0 19] {
  puts [format "%5d  %s (%s)" {*}$entry]
}
set over 0
foreach entry $fanouts {
  if {[lindex $entry 0] > $limit} {
    incr over
  }
}
if {$over} {
  error "$over flops drive more than $limit sinks"
}
puts "no flop drives more than $limit sinks"
