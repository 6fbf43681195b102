source flow/lib/flow.tcl
source flow/ustka_attn/setup.tcl

open_stage $block_dir/4_place.odb {ss ff}
read_macro_libraries {ss ff}
read_constraints $func_sdc
free_scan_enable $scan_enable
set_flow_rc
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder puts the SRAMs on the tiles' macro tree, which is balanced to the tiles' internal insertion
# and would clock the SRAMs well ahead of the registers that they face. Their clock pins leave the net for the
# build and join a leaf of the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm clk]
  dict set sram_clocks $inst [[$iterm getNet] getName]
  $iterm disconnect
}
if {[dict size $sram_clocks] != 10} {
  error "found [dict size $sram_clocks] SRAM clock pins, not 10"
}

# CLOCK TREE
# The tiles' Liberty views give their internal insertion as clock tree paths, which the builder counts.
# Left to itself, the builder clustered the macro tree's sinks (the tiles and the clock gates) four to a leaf over
# up to 194 um, and one leaf drove four tiles through 71 fF: tile 6's clock pin then arrived 83 ps after the top's
# registers at FF on global-route wires, with 200 to 800 ps of slew (run top-route). At most two sinks within
# 40 um share a leaf.
# The registers were clustered by the buffer's load alone, with no bound on a cluster's size: the leaf of
# tile_rst_q[12], in the channel north of tile 12, stood 82 um away in the spine band, and its clock pin read
# 320 ps of slew at TT after routing, against 60 (run top-remap). Register clusters now span at most 40 um too.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable -repair_clock_nets \
  -macro_clustering_size 2 -macro_clustering_max_diameter 40 -sink_clustering_size 24 -sink_clustering_max_diameter 40

# LONG BRANCHES
# The tree's upper levels can drive a lone register far away: tile_rst_q[12], in the channel north of tile 12,
# hung on an H-tree buffer 82 um away in the spine band, and its clock pin read 320 ps of slew at TT after
# routing, against 60 (run top-remap). The tree below the fabric's stage clock gate spreads 128 registers along
# the spine, and its leaves drove them from 40 to 72 um away: 22 clock pins read up to 69.8 ps at TT (run
# top-grid). Registers more than 30 um from their clock driver are therefore grouped by place, at most 20 um
# across, and each group gets a clock buffer of its own, 15 um short of its centre and at least halfway there.
# The tiles, clock gates and buffers are left as the builder balanced them.
set branch_limit 30.0
set group_span 20.0
set micron [$block getDbUnitsPerMicron]
set branches 0
set branch_registers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $micron}]
    if {$distance > $branch_limit} {
      lappend far [list $x $y $iterm]
    }
  }
  set groups {}
  foreach item [lsort -integer -index 0 $far] {
    lassign $item x y iterm
    set joined 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] x0 y0 x1 y1 members
      set nx0 [expr {min($x0, $x)}]
      set ny0 [expr {min($y0, $y)}]
      set nx1 [expr {max($x1, $x)}]
      set ny1 [expr {max($y1, $y)}]
      if {($nx1 - $nx0 + $ny1 - $ny0) <= $group_span * $micron} {
        lappend members $item
        lset groups $i [list $nx0 $ny0 $nx1 $ny1 $members]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $x $y $x $y [list $item]]
    }
  }
  foreach group $groups {
    set members [lindex $group 4]
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach item $members {
      lassign $item x y iterm
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members]
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    set distance [expr {(abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / $micron}]
    set share [expr {max(0.5, 1.0 - 15.0 / $distance)}]
    set location [list [expr {($driver_x + $share * ($centre_x - $driver_x)) / $micron}] \
      [expr {($driver_y + $share * ($centre_y - $driver_y)) / $micron}]]
    insert_buffer -net [get_nets [$net getName]] -load_pins $pins -buffer_cell $clock_buffer -location $location \
      -buffer_name clkbuf_branch_$branches -net_name clknet_branch_$branches
    puts [format "cts: clkbuf_branch_%d drives %d registers of %s, %.1f um from the driver" $branches $count \
      [$net getName] $distance]
    incr branches
    incr branch_registers $count
  }
}
puts "cts: $branches long clock branches buffered, $branch_registers registers"

# SRAMS ON THE REGISTER TREE
# Each SRAM is clocked beside the nearest leaf buffer whose net clocks only flops of its own clock, by a buffer of
# its own of the leaf's cell, fed from the leaf's input. Hung on the leaf itself, a 256x128 SRAM's clock pin (25 fF)
# was one load among 25 registers: in the release build the routed wire from clkbuf_leaf_133 to it read 23.4 ps
# against 12.3 ps on global-route wires, and hold into that SRAM fell from +18.2 to -9.2 ps at FF after routing
# (runs/eco-route.rst). In run top-fix, a leaf that drove an SRAM read 85.1 ps of clock slew at TT, and 33.1 ps
# once the post-route round gave the SRAM a buffer of its own. A two-pin net is what the estimate models best.
proc register_leaves {clock} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_leaf* [[$driver getInst] getName]]} continue
    if {![string match *$clock* [$net getName]]} continue
    set flops 0
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match SDFH* [$master getName]]} {
        incr flops
      } else {
        incr others
      }
    }
    if {$flops > 0 && $others == 0} {
      lappend leaves $driver
    }
  }
  return $leaves
}

set sram_buffers 0
foreach {inst clock} $sram_clocks {
  set leaves [register_leaves $clock]
  if {![llength $leaves]} {
    error "no register leaf of $clock for [$inst getName]"
  }
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set leaf [$best getInst]
  set input [[$leaf findITerm A] getNet]
  if {$input eq "NULL"} {
    error "leaf [$leaf getName] has no input net"
  }
  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_sram_cts_$sram_buffers]
  set clock_net [odb::dbNet_create $block clknet_sram_cts_$sram_buffers]
  if {$buffer eq "NULL" || $clock_net eq "NULL"} {
    error "could not create the clock buffer of [$inst getName]"
  }
  $clock_net setSigType CLOCK
  $iterm connect $clock_net
  [$buffer findITerm Y] connect $clock_net
  [$buffer findITerm A] connect $input
  $buffer setLocation [[$leaf getBBox] xMin] [[$leaf getBBox] yMin]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s beside %s, %.1f um away" [$inst getName] [$buffer getName] [$leaf getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  incr sram_buffers
}
if {$sram_buffers != 10} {
  error "$sram_buffers SRAM clock buffers, not 10"
}

# The port budgets count from the mean clock arrival at the registers, which exists only now, and is read with
# the tree's wires estimated.
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $func_sdc
free_scan_enable $scan_enable

# REPAIR
# The top repairs on placement wires only. With global-route wires, repair_design took 45 minutes and hold repair
# had not ended after 40, so what global routing and extraction leave is mended by the ECO on the routed top.
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin $hold_margin -skip_vt_swap
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CHECKS
check_constraints
check_supplies
check_macros
check_vt_share $slvt_limit

report_clock_properties
report_clock_skew
report_clock_latency -include_internal_latency
report_stage 5_cts
save_stage $block_dir/5_cts.odb
