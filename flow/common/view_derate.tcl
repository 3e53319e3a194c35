# ============================================================================
# view_derate.tcl
# The constraints' derates put into a timing view's input arcs
# ============================================================================

# view_derate_correct lib clock: in the session that wrote the view (its
# corner, layout, parasitics and constraints loaded), every input takes an
# input delay of 0 on the clock's ideal edge, as write_timing_model
# characterizes an arc (the constraints' budgets count from a register's
# clock pin, -reference_pin, whose derated clock path is no part of the
# arc); the worst setup and hold slack of every input port, for a rising
# and a falling input, is then read with the constraints' derates and again
# without them (unset_timing_derate; neither the delays nor the derates are
# restored, so this comes last in the session). The view's
# setup arc of that input and transition grows by (slack without - slack
# with) for setup, and its hold arc by the same difference for hold: an
# arc's value moves one for one with the slack of the paths behind it,
# since the input delay, the clock edge and the uncertainty are the same in
# both readings. Each scalar rise_constraint or fall_constraint value in
# the file is rewritten; any other table form in a constraint arc, a port
# whose arc has no path behind it in this session, or an arc with no change
# read, stops the script, so that a view is never left half corrected.

proc view_derate_slacks {} {
  set slacks {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set values {}
    foreach key {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend values [get_property $port $key]
    }
    dict set slacks $name $values
  }
  return $slacks
}

proc view_derate_correct {lib clock} {
  set_input_delay 0 -clock [get_clocks $clock] [all_inputs -no_clocks]
  set with [view_derate_slacks]
  unset_timing_derate
  set without [view_derate_slacks]

  # delta per port: setup rise, setup fall, hold rise, hold fall, in the
  # view's unit (ps: get_property gives slack in the user unit)
  set delta {}
  dict for {name w} $with {
    set n [dict get $without $name]
    set d {}
    foreach a $w b $n {
      if {![string is double -strict $a] || ![string is double -strict $b] || abs($a) > 1e20 || abs($b) > 1e20} {
        lappend d ""
      } else {
        lappend d [expr {$b - $a}]
      }
    }
    dict set delta $name $d
  }

  set in [open $lib r]
  set lines [split [read $in] "\n"]
  close $in
  set out {}
  set pin ""
  set kind ""
  set edge ""
  set changed 0
  set largest 0.0
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> p]} {
      set pin $p
      set kind ""
    } elseif {[regexp {timing_type\s*:\s*(setup|hold)_rising\s*;} $line -> k]} {
      set kind $k
    } elseif {[regexp {timing_type\s*:} $line]} {
      set kind ""
    } elseif {$kind ne "" && [regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> e template]} {
      if {$template ne "scalar"} { error "view_derate: $pin $kind $e constraint is a $template table, not scalar" }
      set edge $e
    } elseif {$kind ne "" && $edge ne "" && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
      if {![dict exists $delta $pin]} { error "view_derate: view pin $pin is not an input port of the session" }
      set index [expr {($kind eq "setup" ? 0 : 2) + ($edge eq "rise" ? 0 : 1)}]
      set d [lindex [dict get $delta $pin] $index]
      if {$d eq ""} { error "view_derate: no $kind path from $pin ($edge) in this session" }
      if {$d < 0} { error "view_derate: derates improve $pin's $kind ($edge) by [format %.2f [expr {-$d}]] ps" }
      set line [format "%s%.5f%s" $head [expr {$value + $d}] $tail]
      set largest [expr {max($largest, $d)}]
      incr changed
      set edge ""
    }
    lappend out $line
  }
  if {$changed == 0} { error "view_derate: no constraint arc found in $lib" }
  set fh [open $lib w]
  puts -nonewline $fh [join $out "\n"]
  close $fh
  puts [format "view_derate: %d constraint values in %s raised by the derates, by %.1f ps at most" \
    $changed [file tail $lib] $largest]
}
