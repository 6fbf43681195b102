if {$argc != 3} {
  puts stderr "usage: tclsh scripts/flat_compare.tcl FLAT_REPORT TOP_FACTS TILE_FACTS"
  puts stderr "  FLAT_REPORT  report_checks text of a flat session, in ps, with at least ten paths of each check"
  puts stderr "  TOP_FACTS    the top's sign-off sta.tsv of the same mode and corner, tiles timed by their views"
  puts stderr "  TILE_FACTS   the tile's sign-off sta.tsv of the same mode and corner"
  exit 2
}
lassign $argv flat_report top_facts tile_facts
set count 10

proc fail {message} {
  puts "FLAT COMPARE FAIL: $message"
  exit 1
}

proc lines {file} {
  if {[catch {open $file} stream]} {
    fail "$file can't be read"
  }
  set text [read $stream]
  close $stream
  return [split $text \n]
}

# FLAT PATHS
# A path runs from its Startpoint line to its slack line. The endpoint pin is the last pin before the
# data arrival time.
set flat {}
set path {}
foreach line [concat [lines $flat_report] Startpoint:] {
  if {[regexp {^Startpoint:(?: (\S+))?} $line -> start]} {
    if {[dict size $path]} {
      fail "$flat_report: the path from [dict get $path start] has no slack line"
    }
    set path [expr {$start eq "" ? {} : [dict create start $start]}]
  } elseif {![dict size $path]} {
    continue
  } elseif {[regexp {^Path Type: (max|min)$} $line -> side]} {
    dict set path side $side
  } elseif {[regexp {\s[v^] (\S+) \(} $line -> pin]} {
    dict set path pin $pin
  } elseif {[regexp {^\s+\S+\s+data arrival time$} $line] && ![dict exists $path end]} {
    dict set path end [dict get $path pin]
  } elseif {[regexp {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
    foreach key {side end} {
      if {![dict exists $path $key]} {
        fail "$flat_report: the path from [dict get $path start] has no $key"
      }
    }
    set key [list [dict get $path side] [dict get $path end]]
    if {![dict exists $flat $key] || $slack < [lindex [dict get $flat $key] 0]} {
      dict set flat $key [list $slack [dict get $path start]]
    }
    set path {}
  }
}

# SIGN-OFF FACTS
# Each endpoint keeps its worst slack in ps and that path's startpoint.
proc facts {file} {
  set found {}
  foreach line [lines $file] {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} continue
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
      fail "$file: unreadable line '$line'"
    }
    lassign $fields - side role port ns end start
    set key [list $side $end]
    set slack [expr {1000.0 * $ns}]
    if {![dict exists $found $key] || $slack < [lindex [dict get $found $key] 0]} {
      dict set found $key [list $slack $start]
    }
  }
  if {![dict size $found]} {
    fail "$file holds no slack"
  }
  return $found
}
set top [facts $top_facts]
set tile [facts $tile_facts]

set tile_pins {}
dict for {key value} $top {
  lassign $key side end
  if {[regexp {^g_lane\[(\d+)\]\.u_tile/[^/]+$} $end -> lane]} {
    dict lappend tile_pins [list $side $lane] [list $end [lindex $value 1]]
  }
}

# The view checks a path that enters a tile at the tile pin. The tile's own worst path to the register names
# that pin, or else the top's facts hold a pin of that tile reached from the same startpoint.
proc entry {side lane inner start} {
  set prefix "g_lane\[$lane\].u_tile/"
  if {[dict exists $::tile [list $side $inner]]} {
    set port [lindex [dict get $::tile [list $side $inner]] 1]
    if {[dict exists $::top [list $side $prefix$port]]} {
      return $prefix$port
    }
  }
  if {[dict exists $::tile_pins [list $side $lane]]} {
    foreach item [dict get $::tile_pins [list $side $lane]] {
      lassign $item end from
      if {$from eq $start || [string first "$start/" $from] == 0} {
        return $end
      }
    }
  }
  return ""
}

# SIDE BY SIDE
set rows {}
foreach {side check} {max setup min hold} {
  set paths {}
  dict for {key value} $flat {
    if {[lindex $key 0] eq $side} {
      lappend paths [list [lindex $value 0] [lindex $key 1] [lindex $value 1]]
    }
  }
  if {[llength $paths] < $count} {
    fail "$flat_report holds [llength $paths] $check paths, $count are needed"
  }
  foreach item [lrange [lsort -real -index 0 $paths] 0 $count-1] {
    lassign $item slack end start
    set end_lane [expr {[regexp {^g_lane\[(\d+)\]\.u_tile/(.*)$} $end -> lane inner] ? $lane : ""}]
    set start_lane [expr {[regexp {^g_lane\[(\d+)\]\.u_tile/} $start -> lane] ? $lane : ""}]
    if {$end_lane eq ""} {
      set kind [expr {$start_lane eq "" ? "top" : "tile to top"}]
      set source top
      set view_end $end
    } elseif {$start_lane eq $end_lane} {
      set kind "in tile"
      set source tile
      set view_end $inner
    } else {
      set kind "into tile"
      set source top
      set view_end [entry $side $end_lane $inner $start]
      if {$view_end eq ""} {
        fail "$check path $start to $end: no view path into g_lane\[$end_lane\].u_tile in $top_facts"
      }
    }
    set facts [expr {$source eq "top" ? $top : $tile}]
    if {![dict exists $facts [list $side $view_end]]} {
      fail "$check path $start to $end: $view_end has no $check slack in [expr {$source eq "top" ? $top_facts : $tile_facts}]"
    }
    set view [lindex [dict get $facts [list $side $view_end]] 0]
    lappend rows [format "%-6s %8.1f %8.1f %8.1f  %-11s %s  (%s %s)" $check $slack $view [expr {$slack - $view}] $kind $end \
      $source $view_end]
  }
}
puts [format "%-6s %8s %8s %8s  %-11s %s" check "flat ps" "view ps" "diff ps" kind "flat endpoint  (view endpoint)"]
puts [join $rows \n]
puts "FLAT COMPARE DONE: $count setup and $count hold paths of $flat_report"
