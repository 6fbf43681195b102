source flow/lib/flow.tcl
source flow/$::env(HANDOFF_DESIGN)/setup.tcl

set mode $::env(HANDOFF_MODE)
set sdc_files $::env(HANDOFF_SDC_FILES)
set spef $::env(HANDOFF_SPEF)
set out_file $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)
set role [dict get {ss slow tt typical ff fast} $corner]

# One corner per session, as in sign-off, so that the clock arrivals and the reference registers are that corner's.
open_stage $block_dir/8_final.odb [list $corner]
if {[info commands read_macro_libraries] ne ""} {
  read_macro_libraries [list $corner]
}
read_spef $spef
set ::clock_tree_built 1

# COMMANDS
# Each SDC is read one complete command at a time, in the global scope as read_sdc would, and written again with
# its variables replaced by the text that set them. Comments and blank lines are kept as they stand.
proc commands {text} {
  set items {}
  set command ""
  foreach line [split $text \n] {
    if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
      lappend items [list text $line]
      continue
    }
    append command $line \n
    if {[info complete $command]} {
      lappend items [list command [string trimright $command]]
      set command ""
    }
  }
  if {$command ne ""} {
    error "an incomplete command at the end: $command"
  }
  return $items
}

set values {}
set arrivals {}
set reference {}
set reference_pin {}
set propagated 0
set written {}

proc substitute {command} {
  foreach {name clock} $::arrivals {
    regsub -all "\\{\\*\\}\\\$$name\\M" $command [list -clock $clock] command
  }
  if {[regexp {\{\*\}\$} $command]} {
    error "an expanded variable that is no clock arrival: $command"
  }
  set result ""
  while {[regexp -indices {\$(::)?([A-Za-z_][A-Za-z0-9_]*)} $command whole]} {
    set name [string range $command [expr {[lindex $whole 0] + 1}] [lindex $whole 1]]
    if {![dict exists $::values $name]} {
      error "\$$name has no value to write: $command"
    }
    append result [string range $command 0 [expr {[lindex $whole 0] - 1}]] [dict get $::values $name]
    set command [string range $command [expr {[lindex $whole 1] + 1}] end]
  }
  return $result$command
}

# A port delay counts from the clock's arrival at its reference register: -max from the late arrival and -min
# from the early one, for inputs and outputs alike. An input delay adds that arrival, and an output delay
# subtracts it.
proc resolve_delay {command clock} {
  if {![regexp {^set_(input|output)_delay\s} $command -> direction]} {
    error "a clock arrival outside a port delay: $command"
  }
  if {![regexp {\s-(max|min)\s+(-?[0-9.]+)\s} $command -> side delay]} {
    error "a port delay without one -max or -min figure: $command"
  }
  set arrival [dict get $::reference $clock [expr {$side eq "max" ? "late" : "early"}]]
  set resolved [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
  regsub "\\s-$side\\s+$delay\\s" $command [format " -%s %.2f " $side $resolved] command
  return $command
}

proc measure_reference {name clock words} {
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    error "$name: at_mean_arrival gave no reference pin, so the clock tree is not seen"
  }
  set pin [lindex $words $index+1]
  set vertex [lindex [$pin vertices] 0]
  foreach {side label} {min early max late} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      lassign $key key_clock key_corner
      if {$key_clock eq $clock && $key_corner eq $::corner} {
        dict set ::reference $clock $label [sta::time_sta_ui $time]
      }
    }
    if {![dict exists $::reference $clock $label]} {
      error "$name: no $label arrival of $clock at [get_full_name $pin]"
    }
  }
  dict set ::reference_pin $clock [get_full_name $pin]
}

proc process {items} {
  foreach item $items {
    lassign $item kind body
    if {$kind eq "text"} {
      lappend ::written $body
      continue
    }
    if {[regexp {^source\s+/opt/signoff/sdc\.tcl$} $body]} {
      uplevel #0 $body
      if {!$::propagated} {
        lappend ::written "# PROPAGATED CLOCKS" "# The port delays below count from the clocks as they arrive on the routed layout." \
          "set_propagated_clock \[all_clocks\]"
        set ::propagated 1
      }
      continue
    }
    if {[regexp {^source\s} $body]} {
      error "a sourced file other than the port budget procedures: $body"
    }
    if {[regexp {^if\s} $body]} {
      if {[llength $body] != 3} {
        error "an if with more than one branch: $body"
      }
      if {[uplevel #0 [list expr [lindex $body 1]]]} {
        process [commands [string trim [lindex $body 2]]]
      }
      continue
    }
    if {[regexp {^set\s+([A-Za-z_][A-Za-z0-9_]*)\s+(.*)$} $body -> name value]} {
      set words [uplevel #0 $body]
      if {[regexp {^\[at_mean_arrival\s+(\S+)\]$} $value -> clock]} {
        dict set ::arrivals $name $clock
        measure_reference $name $clock $words
      } else {
        dict set ::values $name [substitute $value]
      }
      continue
    }
    uplevel #0 $body
    set line [substitute $body]
    if {[regexp {^set_propagated_clock\s} $line]} {
      set ::propagated 1
    }
    foreach {name clock} $::arrivals {
      if {[regexp "\\{\\*\\}\\\$$name\\M" $body]} {
        set line [resolve_delay $line $clock]
      }
    }
    lappend ::written $line
  }
}

# Unmatched names are errors, as in the flow's read_constraints.
utl::redirectStringBegin
set failed [catch {
  foreach sdc $sdc_files {
    set stream [open $sdc]
    set text [read $stream]
    close $stream
    process [commands [string trimright $text]]
    lappend written ""
  }
} message]
set output [utl::redirectStringEnd]
puts -nonewline $output
if {$failed} {
  error $message
}
if {[regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|matches nothing|no (pins|ports|cells|nets|clocks) match)} $output]} {
  error "constraints that match nothing"
}

# HEADER
set header [list "# $design, $mode mode, $role corner: [join $sdc_files { and }] resolved on $block_dir/8_final.odb" \
  "# with the $role corner's libraries and SPEF. It holds at the $role corner alone."]
if {[dict size $reference_pin]} {
  lappend header "# Each port delay counts from the clock port. It is the project's figure plus the clock's arrival at a register" \
    "# for an input and minus it for an output, late for -max and early for -min. The arrivals in ps:"
  dict for {clock pin} $reference_pin {
    lappend header [format "#   %s at %s: early %.2f, late %.2f" $clock $pin \
      [dict get $reference $clock early] [dict get $reference $clock late]]
  }
}
lappend header ""

file mkdir [file dirname $out_file]
set stream [open $out_file w]
puts -nonewline $stream [join [concat $header [lrange $written 0 end-1]] \n]
puts $stream ""
close $stream

# FIGURES
# The project's SDC on the database, for the read-back of the written file to match.
utl::redirectStringBegin
check_setup -unconstrained_endpoints
set checked [string trim [utl::redirectStringEnd]]
set unconstrained 0
if {$checked ne "" && ![regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $checked -> unconstrained]} {
  error "an unparsed check_setup report: $checked"
}
set scene [sta::find_scene $corner]
puts [format "sdc: project SDC at %s: setup wns %.2f ps, tns %.2f ps, hold wns %.2f ps, tns %.2f ps, %d unconstrained endpoints" \
  $role [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
  [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]] \
  $unconstrained]
puts "sdc: written $out_file"
