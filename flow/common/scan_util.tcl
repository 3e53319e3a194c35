# ============================================================================
# scan_util.tcl
# Shared procedures for stitching scan chains
# ============================================================================

# Scan flops clocked by one clock, as database instances
proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

# Flops whose D input is reached from a register of another clock within a
# few gates: the first stages of synchronizers (whose synchronous reset puts
# a gate in front of D), on which no chain may end.
proc crossing_flops {flops clock_of} {
  set found {}
  foreach flop $flops {
    set own   [dict get $clock_of [$flop getName]]
    set nets  [list [[$flop findITerm D] getNet]]
    set cross 0
    for {set depth 0} {$depth < 3 && !$cross && [llength $nets]} {incr depth} {
      set further {}
      foreach net $nets {
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        if {[dict exists $clock_of [$source getName]]} {
          if {[dict get $clock_of [$source getName]] ne $own} { set cross 1; break }
          continue
        }
        # stop at macros and other clocked cells
        set master [$source getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
        foreach iterm [$source getITerms] {
          if {[$iterm isInputSignal]} { lappend further [$iterm getNet] }
        }
      }
      set nets $further
    }
    if {$cross} { lappend found $flop }
  }
  return $found
}

# Flops in bands of the given width, counted from a start line across the
# axis, each band run the other way from the one before. Bands across y
# start at the east end, bands across x at the south end.
proc serpentine {flops start band_width {axis y}} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    if {$axis eq "y"} {
      set band  [expr {int(abs($y - $start) / $band_width)}]
      set along [expr {$band % 2 ? $x : -$x}]
    } else {
      set band  [expr {int(abs($x - $start) / $band_width)}]
      set along [expr {$band % 2 ? -$y : $y}]
    }
    lappend keyed [list $band $along $flop]
  }
  return [lmap entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] { lindex $entry 2 }]
}

# The chain's last flop must not be a synchronizer's first stage.
proc keep_off_end {order avoid} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {[lindex $order $index] ni $avoid} break
  }
  if {$index < 0} { utl::error FLW 851 "a chain holds only synchronizer stages" }
  if {$index != $last} {
    set flop  [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $flop
  }
  return $order
}

# The net that a terminal drives or sits on, made if there is none
proc net_of {terminal name} {
  set net [$terminal getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $terminal connect $net
  }
  return $net
}

# Move a sink (a port or an instance pin) onto a net. What drove it before,
# a tie cell in the RTL's place holder, goes if nothing else needs it.
proc move_sink {sink net} {
  set old [$sink getNet]
  $sink disconnect
  $sink connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]]} return
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} return
  }
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
  if {![llength [$old getITerms]]} { odb::dbNet_destroy $old }
}

# Chain the flops from a source net to a sink. QN drives the next SI, so
# every second flop holds its bit inverted.
proc stitch {source flops sink} {
  set net $source
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [net_of [$flop findITerm QN] "[$flop getName]_scan_q"]
  }
  move_sink $sink $net
}

# The flops grouped by the clock net on their clock pin, the groups taken in
# serpentine order of their centres and each group in serpentine order of its
# own. Neighbours in a chain then share a clock gate and most of its tree,
# which keeps the derated skew between them, and the hold buffers that it
# costs, small.
proc by_clock_branch {flops start band_width {axis y}} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set centres {}
  dict for {net members} $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign [$flop getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $net]
  }
  set keyed {}
  foreach centre $centres {
    lassign $centre x y net
    if {$axis eq "y"} {
      set band  [expr {int(abs($y - $start) / $band_width)}]
      set along [expr {$band % 2 ? $x : -$x}]
    } else {
      set band  [expr {int(abs($x - $start) / $band_width)}]
      set along [expr {$band % 2 ? -$y : $y}]
    }
    lappend keyed [list $band $along $net]
  }
  set order {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
    lappend order {*}[serpentine [dict get $groups [lindex $entry 2]] $start $band_width $axis]
  }
  return $order
}
