source flow/lib/flow.tcl
source flow/ustka_attn/setup.tcl

open_stage $block_dir/2_floorplan.odb {ss}

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 reach the top's own cells through M5 and M6 straps. M8 and M9 carry the supply across the
# die from the bumps. Narrow M7 straps drop it to every M6 strap that they cross, the top's and the tiles' alike.
# Stacked vias from M9 straight to M6 collide with the M8 straps, and would block about three times as many M7
# tracks as these straps do.
# Static drop on the grid of run top-remap was 4.03% on VDD, in the logic band under tile row 2, and 3.80% on VSS,
# at tile 12, against the top's 2% share. Scaling each layer's resistance by a tenth on that database showed no
# single layer behind it: M5 4.7 mV of the 28.2, M1 and M2 with their vias 4.8, M6 2.8, M7 2.4, M8 and M9 2.9.
# So every level is made stronger where routing can spare it:
# - M5 at the tile's 5.4 um pitch, which halves each strap's current and doubles the M2-to-M5 via stacks;
# - M6 at 0.608 um, the widest odd multiple of its 32 nm minimum that the rules allow below 640 nm;
# - M7 at 5.4 um, which doubles the crossings with every M6 strap (M7 carried 2.5% of its tracks' demand);
# - M8 and M9, which carry no signals, at 1.8 um every 3 um, within their 2 um maximum width and 1 um spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.608 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.3
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default arrays set V6 cuts 34 nm apart where the rules want 45, and break V8's width rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
# The SRAMs' supply straps lie on M4 and join the M5 straps that run over them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x32} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

# TILE GRID
# The tiles' supply pins are their M6 straps, which the M7 straps cross.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells attn_tile -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# STATION ROWS
# The stations of the north logic band fill its top six rows, under tile row 2, to 90% and more. Those rows lie at
# the ends of the band's M5 straps and 4 to 6 um above its only M6 pair, and read 2.16% static drop on VSS against
# the top's 2% (run top-resist). One more M6 pair over them, across the two inner tile columns, is joined to every
# M5 and M7 strap of its net that it crosses. It keeps the width, spacing and order of the grid's M6 pairs and
# lies 135 nm inside the end of the VDD straps. pdngen draws no strap over part of a band, so it is drawn here.
proc power_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

proc power_via {net bottom width} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL"} continue
      if {[[$via getBottomLayer] getName] eq $bottom && [$box getDY] == $width} {
        return $via
      }
    }
  }
  error "no $bottom via of $width nm on [$net getName]"
}

set block [ord::get_db_block]
set strap_width 608
set strap_spacing 96
set m5_ends {}
foreach name {VDD VSS} {
  set ends {}
  foreach box [power_boxes [$block findNet $name] M5] {
    if {[$box getDY] > 100000} {
      dict incr ends [$box yMax]
    }
  }
  lappend m5_ends [lindex [lsort -stride 2 -index 1 -integer -decreasing $ends] 0]
}
set top [expr {[tcl::mathfunc::min {*}$m5_ends] - 135}]
set straps [dict create \
  VDD [list [expr {$top - $strap_width}] $top] \
  VSS [list [expr {$top - 2 * $strap_width - $strap_spacing}] [expr {$top - $strap_width - $strap_spacing}]]]
set inner_x0 [[[$block findInst {g_lane\[5\].u_tile}] getBBox] xMin]
set inner_x1 [[[$block findInst {g_lane\[6\].u_tile}] getBBox] xMax]
dict for {name span} $straps {
  lassign $span y0 y1
  set net [$block findNet $name]
  set swire [lindex [$net getSWires] 0]
  set below ""
  foreach box [power_boxes $net M6] {
    if {[$box yMax] < $y0 && ($below eq "" || [$box yMax] > [$below yMax])} {
      set below $box
    }
  }
  set x0 [expr {max([$below xMin], $inner_x0)}]
  set x1 [expr {min([$below xMax], $inner_x1)}]
  odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M6] $x0 $y0 $x1 $y1 STRIPE
  set center [expr {($y0 + $y1) / 2}]
  set vias 0
  foreach {layer bottom} {M5 M5 M7 M6} {
    set via [power_via $net $bottom $strap_width]
    foreach box [power_boxes $net $layer] {
      if {[$box yMin] > $y0 || [$box yMax] < $y1 || [$box xMin] < $x0 || [$box xMax] > $x1} continue
      odb::dbSBox_create $swire $via [expr {([$box xMin] + [$box xMax]) / 2}] $center STRIPE
      incr vias
    }
  }
  puts [format "pdn: %s station-row strap on M6 from %.3f to %.3f um, %d vias" $name [expr {$y0 / 1e3}] \
    [expr {$y1 / 1e3}] $vias]
}

# CHECKS
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $block_dir/3_pdn.odb
