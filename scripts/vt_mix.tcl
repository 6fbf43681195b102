set limit 35.0

# LATEST DATABASES
proc latest_stage {dir} {
  set stages {}
  foreach file [glob -nocomplain $dir/*.odb] {
    if {[regexp {^([0-9]+)_} [file tail $file] -> stage]} {
      lappend stages [list $stage $file]
    }
  }
  if {![llength $stages]} {
    error "$dir holds no stage database"
  }
  return [lindex [lsort -integer -index 0 $stages] end 1]
}

set tile_odb [latest_stage build/attn_tile]
set top_odb [latest_stage build/ustka_attn]
if {[info exists ::env(VT_TILE_ODB)]} {
  set tile_odb $::env(VT_TILE_ODB)
}
if {[info exists ::env(VT_TOP_ODB)]} {
  set top_odb $::env(VT_TOP_ODB)
}

# CELL COUNTS
# Standard cells of LEF class CORE are counted, tie cells included. Fill and decap (CORE SPACER), taps
# (CORE WELLTAP) and macros are not. Each tile instance in the top adds the tile's own counts.
proc count_cells {file} {
  if {![file exists $file]} {
    error "$file is missing"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set cells 0
  set slvt 0
  set tiles 0
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master getName] eq "attn_tile"} {
      incr tiles
      continue
    }
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  odb::dbDatabase_destroy $db
  if {$cells == 0} {
    error "$file holds no standard cells"
  }
  puts [format "%-40s %7d cells %6d SLVT" $file $cells $slvt]
  return [list $cells $slvt $tiles]
}

lassign [count_cells $tile_odb] tile_cells tile_slvt
lassign [count_cells $top_odb] top_cells top_slvt tiles
if {$tiles == 0} {
  error "$top_odb holds no attn_tile instance"
}

# SHARE
set cells [expr {$top_cells + $tiles * $tile_cells}]
set slvt [expr {$top_slvt + $tiles * $tile_slvt}]
set share [expr {100.0 * $slvt / $cells}]
puts [format "whole design with %d tiles: %d of %d cells SLVT (%.2f%%)" $tiles $slvt $cells $share]
if {$share > $limit} {
  error [format "SLVT share %.2f%% is over %.0f%%" $share $limit]
}
puts "SLVT share within $limit%"
