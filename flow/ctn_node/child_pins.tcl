# ============================================================================
# child_pins.tcl
# Child link pins of the node: die edge straight above or below the tile's
# own pin, on an M5 track clear of the supply straps
# ============================================================================

# Sourced by the pin plan (flow/ctn_node/pins.tcl, ahead of the flow's IO
# placement) and by the pin ECO on a placed top (flow/ctn_node/repin.tcl).
#
# Each die pin takes the position of its tile pin, on the north edge for a
# tile facing north and on the south edge otherwise, moved to the nearest
# M5 track clear of the supply straps (free_tracks), at least two tracks
# from the pin before it. Taken straight from the tile pin, 292 die pins
# stood against a VDD or VSS strap of the margins, and the router and
# sign-off left every one as a spacing or short violation (node-24n,
# signoff-node24n).

source flow/common/pin_util.tcl

# The port that a tile's child pin is wired to: on the net itself ahead of
# the flow's IO placement, or afterwards across the chain of one-input
# cells (the port buffer and any hold buffers) that the flow puts between
# them, each on a net of two pins.
proc child_pin_port {iterm} {
  set from $iterm
  for {set step 0} {$step < 16} {incr step} {
    set net [$from getNet]
    if {$net eq "NULL"} { return "" }
    set bterms [$net getBTerms]
    if {[llength $bterms] == 1 && [llength [$net getITerms]] == 1} { return [lindex $bterms 0] }
    if {[llength $bterms] != 0 || [llength [$net getITerms]] != 2} { return "" }
    set other [lindex [lmap pin [$net getITerms] { expr {$pin eq $from ? [continue] : $pin} }] 0]
    set inst [$other getInst]
    if {![[$inst getMaster] isCore]} { return "" }
    set signal {}
    foreach pin [$inst getITerms] {
      if {[$pin getNet] eq "NULL" || [[$pin getNet] getSigType] in {POWER GROUND}} continue
      if {$pin ne $other} { lappend signal $pin }
    }
    if {[llength $signal] != 1} { return "" }
    set from [lindex $signal 0]
  }
  return ""
}

# Places every child link pin; returns the number moved off its tile pin's
# own position to a clear track.
proc place_child_pins {length} {
  set block [ord::get_db_block]
  set width [ord::dbu_to_microns [[$block getDieArea] xMax]]
  set wanted {north {} south {}}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "port_tile"} continue
    set edge [expr {[$inst getOrient] in {R0 MY} ? "north" : "south"}]
    foreach iterm [$inst getITerms] {
      if {![string match child_* [[$iterm getMTerm] getName]]} continue
      set bterm [child_pin_port $iterm]
      if {$bterm eq ""} {
        utl::error FLW 881 "[$inst getName]/[[$iterm getMTerm] getName] is not wired to one port"
      }
      set box [$iterm getBBox]
      set x   [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      dict lappend wanted $edge [list $x [$bterm getName]]
    }
  }
  set clear [lsort -real [free_tracks M5 x 0 $width]]
  set pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M5] getPitch]]
  set placed 0
  set moved 0
  dict for {edge pins} $wanted {
    set last -1e9
    foreach pin [lsort -real -index 0 $pins] {
      lassign $pin x name
      set low [expr {max($x - 2.0, $last + 2 * $pitch - 0.001)}]
      set best ""
      set index [lsearch -bisect -real $clear $low]
      if {$index < 0 || [lindex $clear $index] < $low} { incr index }
      for {} {$index < [llength $clear]} {incr index} {
        set track [lindex $clear $index]
        if {$best eq "" || abs($track - $x) < abs($best - $x)} { set best $track }
        if {$track > $x} break
      }
      if {$best eq "" || abs($best - $x) > 2.0} {
        utl::error FLW 883 "no clear M5 track within 2 um of child pin $name at $x um"
      }
      if {abs($best - $x) > 0.001} { incr moved }
      edge_pin $name M5 $edge $best $length
      set last $best
      incr placed
    }
  }
  utl::info FLW 884 "$placed child link pins placed, $moved of them moved to a track clear of the straps"
  if {$placed != 16 * 579} {
    utl::error FLW 882 "$placed child link pins placed, not [expr {16 * 579}]"
  }
  return $moved
}
