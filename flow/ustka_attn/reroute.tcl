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
