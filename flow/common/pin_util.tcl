# ============================================================================
# pin_util.tcl
# Shared procedures for the pin plans
# ============================================================================

# Track positions of a routing layer across one axis, in um
proc layer_tracks {layer_name axis} {
  set block [ord::get_db_block]
  set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set positions [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [lmap position $positions { ord::dbu_to_microns $position }]
}

# Tracks clear of the supply straps on the layer, within [low, high]
proc free_tracks {layer_name axis low high} {
  set block  [ord::get_db_block]
  set layer  [[ord::get_db_tech] findLayer $layer_name]
  set margin 0.072
  set blocked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {$axis eq "x"} {
          lappend blocked [list [expr {[ord::dbu_to_microns [$box xMin]] - $margin}] \
                                [expr {[ord::dbu_to_microns [$box xMax]] + $margin}]]
        } else {
          lappend blocked [list [expr {[ord::dbu_to_microns [$box yMin]] - $margin}] \
                                [expr {[ord::dbu_to_microns [$box yMax]] + $margin}]]
        }
      }
    }
  }
  set found {}
  foreach position [layer_tracks $layer_name $axis] {
    if {$position < $low || $position > $high} continue
    set clear 1
    foreach span $blocked {
      if {$position > [lindex $span 0] && $position < [lindex $span 1]} { set clear 0; break }
    }
    if {$clear} { lappend found $position }
  }
  return $found
}

# count positions spread evenly over a sorted list of tracks
proc spread {tracks count} {
  set available [llength $tracks]
  if {$count > $available} {
    utl::error FLW 801 "$count pins need more than the $available free tracks"
  }
  set chosen {}
  for {set index 0} {$index < $count} {incr index} {
    lappend chosen [lindex $tracks [expr {int(($index + 0.5) * $available / $count)}]]
  }
  return $chosen
}

# Every bit of a port, in ascending bit order
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} { return [list $name] }
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\[0-9\]+)\\\]\$" $bterm_name -> bit]} {
      lappend bits [list $bit $bterm_name]
    }
  }
  if {![llength $bits]} { utl::error FLW 802 "no port $name" }
  return [lmap pair [lsort -integer -index 0 $bits] { lindex $pair 1 }]
}

# Two lists merged in proportion to their lengths
proc interleave {first second} {
  set total [expr {[llength $first] + [llength $second]}]
  set merged {}
  set taken 0
  for {set index 0} {$index < $total} {incr index} {
    set due [expr {int(($index + 1) * [llength $first] / double($total) + 0.5)}]
    if {$taken < $due} {
      lappend merged [lindex $first $taken]
      incr taken
    } else {
      lappend merged [lindex $second [expr {$index - $taken}]]
    }
  }
  return $merged
}

# A pin on the die edge, centred on its track
proc edge_pin {name layer_name edge position length} {
  set block  [ord::get_db_block]
  set die    [$block getDieArea]
  set width  [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  set half   [expr {$length / 2.0}]
  set thick  [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer_name] getWidth]]
  switch $edge {
    west  { set location [list $half $position];                   set size [list $length $thick] }
    east  { set location [list [expr {$width - $half}] $position];  set size [list $length $thick] }
    south { set location [list $position $half];                   set size [list $thick $length] }
    north { set location [list $position [expr {$height - $half}]]; set size [list $thick $length] }
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
}
