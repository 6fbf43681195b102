source flow/lib/flow.tcl

set level $::env(SCAN_LEVEL)
set out_dir build/checks
set odb $::env(SCAN_ODB)
if {![file exists $odb]} {
  error "$odb is missing"
}
open_stage $odb {ss}
set block [ord::get_db_block]
file mkdir $out_dir

# A tile inside the top is entered at its scan_in pin and left at its scan_out pin, with the tile's own length
# and inversions for that chain.
set tile_chains {}
if {$level ne "attn_tile"} {
  set stream [open $out_dir/attn_tile.chains]
  while {[gets $stream line] >= 0} {
    lassign $line in_port out_port length inversions
    dict set tile_chains $in_port [list $out_port $length $inversions]
  }
  close $stream
}

proc is_repeater {master} {
  set cell [sta::find_liberty_cell [$master getName]]
  return [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
}

# NEXT STAGE
# From a net, the first scan input, tile scan pin or output port that the chain reaches through buffers and
# inverters. Each inverter on the way is counted.
proc next_stop {net} {
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverters
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName] $inverters]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        return [list flop $inst $inverters]
      }
      if {[$master getName] eq "attn_tile" && [dict exists $::tile_chains $pin]} {
        return [list tile [list $inst $pin] $inverters]
      }
      if {[is_repeater $master]} {
        set cell [sta::find_liberty_cell [$master getName]]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inverters + [$cell is_inverter]}]]
          }
        }
      }
    }
  }
  return {}
}

# CHAINS
# SDFH has QN alone, so every flop inverts its chain.
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    lappend ports $index
  }
}
if {![llength $ports]} {
  error "$odb has no scan_in port"
}
set stream [open $out_dir/$level.chains w]
foreach index [lsort -integer $ports] {
  set in_port "scan_in\[$index\]"
  set out_port "scan_out\[$index\]"
  set length 0
  set inversions 0
  set stop [next_stop [[$block findBTerm $in_port] getNet]]
  while {[lindex $stop 0] in {flop tile}} {
    incr inversions [lindex $stop 2]
    if {[lindex $stop 0] eq "flop"} {
      set inst [lindex $stop 1]
      incr length
      incr inversions
      set stop [next_stop [[$inst findITerm QN] getNet]]
    } else {
      lassign [lindex $stop 1] inst pin
      lassign [dict get $tile_chains $pin] tile_out tile_length tile_inversions
      incr length $tile_length
      incr inversions $tile_inversions
      set stop [next_stop [[$inst findITerm $tile_out] getNet]]
    }
    if {$length > 1000000} {
      error "$in_port loops"
    }
  }
  if {[lrange $stop 0 1] ne [list port $out_port]} {
    error "$in_port ends at '$stop', not at $out_port"
  }
  incr inversions [lindex $stop 2]
  puts "chain $in_port -> $out_port: $length flops, $inversions inversions"
  puts $stream "$in_port $out_port $length $inversions"
}
close $stream

# NETLIST
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/${level}_scan.v
