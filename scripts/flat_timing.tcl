source flow/lib/flow.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set result_file $::env(FLAT_RESULT)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
set sdc $::env(FLAT_SDC_DIR)/ustka_attn.$mode.sdc
# A mode's exceptions for the scan inputs, where it has them, are read after its SDC, as in sign-off.
set sdc_files [list $sdc]
if {[file exists $::env(FLAT_SDC_DIR)/ustka_attn.$mode.scan.sdc]} {
  lappend sdc_files $::env(FLAT_SDC_DIR)/ustka_attn.$mode.scan.sdc
}
set lanes 16
file delete -force $result_file
set results {}

# The top's SPEF may be left out only while the top is not routed. Its nets then have no parasitics and the
# annotation is not judged.
set without_top_spef [expr {[info exists ::env(FLAT_DEVELOPMENT_NO_TOP_SPEF)] && $::env(FLAT_DEVELOPMENT_NO_TOP_SPEF) eq "1"}]

# INPUTS
set libraries [corner_libraries $corner {L SL}]
lappend libraries $::flow_lib_dir/fakeram_256x128.lib $::flow_lib_dir/fakeram7_256x32.lib
set inputs [list $top_netlist $tile_netlist $tile_spef {*}$sdc_files {*}$libraries]
if {!$without_top_spef} {
  lappend inputs $top_spef
}
foreach file $inputs {
  if {![file readable $file]} {
    error "$file is missing"
  }
}

# LIBRARIES
foreach file $libraries {
  read_liberty $file
}

# NETLISTS
# A module that is not read is an error rather than a black box.
read_verilog $tile_netlist
read_verilog $top_netlist
link_design -no_black_boxes ustka_attn

set tile_cells -1
for {set lane 0} {$lane < $lanes} {incr lane} {
  set name "g_lane\[$lane\].u_tile"
  set tile [sta::find_instance $name]
  if {$tile eq "NULL"} {
    error "$name is not in $top_netlist"
  }
  if {[$tile is_leaf] || [[$tile cell] name] ne "attn_tile"} {
    error "$name is not linked to the netlist of attn_tile"
  }
  set cells [llength [get_cells -quiet $name/*]]
  if {$cells == 0 || ($tile_cells >= 0 && $cells != $tile_cells)} {
    error "$name holds $cells cells"
  }
  set tile_cells $cells
}
set tiles [llength [get_cells -quiet -filter "ref_name == attn_tile" *]]
if {$tiles != $lanes} {
  error "$top_netlist holds $tiles attn_tile instances, not $lanes"
}
set top_cells [expr {[llength [get_cells *]] - $lanes}]
set cells [expr {$top_cells + $lanes * $tile_cells}]
puts "linked: $top_cells top cells and $lanes tiles of $tile_cells cells, $cells in all"
lappend results "cells $cells"

# PARASITICS
# Every name in a SPEF must be found in the netlists, so that no net is left with a part of its parasitics.
proc read_parasitics {file args} {
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args $file} message]
  set output [sta::redirect_string_end]
  set warnings [regexp -all -line {^Warning} $output]
  if {$failed || $warnings} {
    puts [join [lrange [split $output \n] 0 9] \n]
    error "$file $args: $warnings warnings $message"
  }
}

for {set lane 0} {$lane < $lanes} {incr lane} {
  read_parasitics $tile_spef -path "g_lane\[$lane\].u_tile"
}
if {$without_top_spef} {
  puts "WARNING development run: $top_spef is not read, so the top's nets have no parasitics"
  lappend results "development no_top_spef"
} else {
  read_parasitics $top_spef
}

# ANNOTATION
# Only a driver without loads may go without parasitics (the tree's dummy loads, for one). The nets that cross
# a tile's edge are joined in the top's SPEF, so none is partly annotated.
proc loads {name} {
  set count 0
  set pins [[sta::find_pin $name] connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
      incr count
    }
  }
  $pins finish
  return $count
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set counts {}
set drivers {}
set partial_drivers {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    dict set counts $kind $count
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {[dict exists $counts {partially unannotated}]} {
      lappend partial_drivers $name
    } else {
      lappend drivers $name
    }
  }
}
if {[dict size $counts] != 2 || [llength $drivers] != [dict get $counts unannotated]
    || [llength $partial_drivers] != [dict get $counts {partially unannotated}]} {
  error "the parasitic annotation report can't be read"
}
set loaded 0
if {!$without_top_spef} {
  foreach name $drivers {
    if {[loads $name] > 0} {
      incr loaded
      if {$loaded <= 10} {
        puts "no parasitics: $name"
      }
    }
  }
}
set partial [llength $partial_drivers]
puts "annotation: [llength $drivers] drivers without parasitics, $loaded of them with loads, $partial partly annotated"
if {!$without_top_spef && ($loaded || $partial)} {
  puts [join [lrange $partial_drivers 0 9] \n]
  error "$loaded loaded drivers have no parasitics and $partial are partly annotated"
}

# CONSTRAINTS
# The clock tree is built, so the SDC propagates the clocks and counts port budgets from the mean arrival.
set ::clock_tree_built 1
foreach file $sdc_files {
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed || [regexp -line {^(Warning|Error)} $output]} {
    error "$file is not read cleanly: $message"
  }
}
set_propagated_clock [all_clocks]

# SHIFT CLOCK GATES
# With SE held at 1, OpenSTA keeps only the clock gate cell's fall arc from CLK to GCLK, so no rising edge passes
# and every gated flop would be untimed in shift mode. The held value moves from the scan_en port to the scan
# flops' own SE pins, and the gates' SE pins are left free. In the circuit they are held at 1 as well.
set gate_enables {}
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
  set scan_enables [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  if {[llength $scan_enables] != [llength $scan_flops]} {
    error "[llength $scan_flops] scan flops, but [llength $scan_enables] SE pins"
  }
  set_case_analysis 1 $scan_enables

  # Scan enable loads
  # The move matches the SDC only while scan_en reaches SE pins alone, through buffers, and reaches every scan flop.
  set drivers [list [sta::find_pin scan_en]]
  set flop_enables 0
  while {[llength $drivers]} {
    set pins [[lindex $drivers end] connected_pin_iterator]
    set drivers [lrange $drivers 0 end-1]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![$pin is_load] || [$pin is_hierarchical]} continue
      if {[$pin is_top_level_port]} {
        error "scan_en reaches the port [sta::get_full_name $pin]"
      }
      set cell [[$pin instance] liberty_cell]
      if {[$cell is_buffer]} {
        lappend drivers {*}[get_pins -of_objects [$pin instance] -filter "direction == output"]
      } elseif {[$pin port_name] eq "SE" && [string match SDFH* [$cell name]]} {
        incr flop_enables
      } elseif {[$pin port_name] eq "SE" && [string match ICG* [$cell name]]} {
        dict set gate_enables [sta::get_full_name $pin] 1
      } else {
        error "scan_en reaches [sta::get_full_name $pin] ([$cell name]), which is no scan enable"
      }
    }
    $pins finish
  }
  if {$flop_enables != [llength $scan_flops]} {
    error "scan_en reaches $flop_enables of [llength $scan_flops] scan flops"
  }

  # Scan enable launches nothing
  # False path from scan_en, because the SDC holds the port at 1 through the whole shift and the gates' SE pins
  # are free only so that the clock passes.
  set_false_path -from [get_ports scan_en]
  puts "shift: scan_en held at 1 on $flop_enables scan flops, [dict size $gate_enables] clock gates left free"
}

# CONSTRAINED
# In shift mode the functional inputs of many flops are held by scan_en, and some clock gates are stopped.
# An endpoint that holds a constant, or whose every setup check is clocked from a constant, needs no constraint,
# and neither does a clock gate's SE pin that is left free in shift mode. Every other unconstrained endpoint counts.
proc constant {pin} {
  return [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
}

proc held {name} {
  if {[dict exists $::gate_enables $name]} {
    return 1
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return 0
  }
  if {[constant $pin]} {
    return 1
  }
  set checks 0
  set stopped 0
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ne "setup"} continue
      incr checks
      incr stopped [constant [$edge from_pin]]
    }
    $edges finish
  }
  return [expr {$checks > 0 && $stopped == $checks}]
}

sta::redirect_string_begin
set clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
set problems [sta::redirect_string_end]
set unconstrained 0
set excused 0
set other {}
foreach line [split $problems \n] {
  if {[regexp {^Warning: There (?:is|are) \d+ unconstrained endpoints?\.$} $line]} continue
  if {[regexp {^  (\S+)$} $line -> name]} {
    if {[held $name]} {
      incr excused
    } else {
      incr unconstrained
      if {$unconstrained <= 10} {
        puts "unconstrained endpoint: $name"
      }
    }
  } elseif {[string trim $line] ne ""} {
    lappend other $line
  }
}
puts "constrained: $unconstrained unconstrained endpoints, $excused more held"
lappend results "unconstrained $unconstrained"
if {[llength $other]} {
  puts [join [lrange $other 0 19] \n]
  error "check_setup reports more than unconstrained endpoints in $mode at $corner"
}

# SLACK BY PATH GROUP
# Groups as sta forms them: by capturing clock, then path delays (the crossings), recovery and removal, and clock
# gating checks. Recovery and gating count as setup, removal as hold. A group without paths reads none.
proc path_group {end} {
  if {[$end is_path_delay]} {
    return path_delay
  }
  if {[$end is_gated_clock]} {
    return gated_clock
  }
  if {[$end check_role] in {recovery removal}} {
    return asynchronous
  }
  return [sta::get_name [$end target_clk]]
}

set groups {core_clk ring_clk path_delay asynchronous gated_clock}
foreach {check side} {setup max hold min} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set group [path_group $end]
    if {$group ni $groups} {
      error "a $check path ends in the group $group, which the table does not hold"
    }
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
      dict set worst $group $slack
    }
  }
  foreach group $groups {
    if {[dict exists $worst $group]} {
      lappend results [list slack $group $check [format %.1f [dict get $worst $group]]]
    } elseif {$group in {core_clk ring_clk}} {
      error "no $check path is captured by $group in $mode at $corner"
    } else {
      lappend results [list slack $group $check none]
    }
  }
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1

# CLOCK-PIN SLEW
# The SDC sets no slew limit on clock paths, so the item does not apply. Once one is set, this session fails
# until the slew at every clock-tree pin is measured here.
set stream [open $sdc]
set clock_path_limit [regexp -line {^\s*set_max_transition\s.*-clock_path} [read $stream]]
close $stream
if {$clock_path_limit} {
  error "$sdc limits the slew on clock paths, which this script does not measure yet"
}
puts "clock-pin slew: $sdc sets no set_max_transition -clock_path, so the item does not apply"
lappend results "clock_slew not_applicable"

# RESULT
set stream [open $result_file w]
foreach line $results {
  puts $stream $line
}
puts $stream complete
close $stream
