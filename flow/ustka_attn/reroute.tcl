# Detailed route of a routed top after an ECO. The router stops with DRT-1231 when it finds a pin without an access
# point: in the release build the ECO's route stopped 6.4 minutes into its first pass on
# query_valid$_SDFF_PN0_/D, a pin of an untouched net (runs/release-1.0). The wires of each net on the named pins'
# cells are then taken up as well, and the route is run again, at most four times. Any other error stops the
# stage, and so does a DRT-1231 whose pin the database does not have.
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

proc reroute_detailed {stage args} {
  for {set attempt 1} {1} {incr attempt} {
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
    if {$attempt > 4} {
      error "$stage: the router found pins without access in four reruns ($names)"
    }
    set nets {}
    foreach name $names {
      foreach iterm [[[pin_iterm $name] getInst] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
      }
    }
    set destroyed 0
    dict for {name net} $nets {
      if {[set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
    puts "$stage: DRT-1231 on [join $names {, }]; wires of $destroyed of the cells' [dict size $nets] nets taken up,\
      detailed route run again (rerun $attempt)"
  }
}
