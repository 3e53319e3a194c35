# ============================================================================
# gather.tcl
# Far registers pulled back beside the logic they feed
# ============================================================================

# Global placement pulls the registers that take the tiles' buses (request
# capture above all) part of the way to their tiles, which left 500 um of
# wire between them and the logic that they feed (run node-3). After global
# placement, each register standing more than 20 um outside the top logic is
# moved to the centre of the cells that its output drives, so that the long
# wire lies ahead of it, where resizing buffers it within the tile budget.
# Moving every outside cell to the region's edge made the placement far
# worse (run node-6).
set block [ord::get_db_block]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "port_tile"} { dict set tiles [$inst getName] $inst }
}
if {![dict exists $tiles u_tile_07] || ![dict exists $tiles u_tile_08]} {
  utl::error FLW 881 "no u_tile_07 and u_tile_08 to bound the top logic"
}
set reach [ord::microns_to_dbu 20.0]
set west  [expr {[[[dict get $tiles u_tile_07] getBBox] xMax] - $reach}]
set east  [expr {[[[dict get $tiles u_tile_08] getBBox] xMin] + $reach}]

set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match SDFH* [$master getName]] || [$inst isFixed]} continue
  lassign [$inst getLocation] x y
  if {$x >= $west && $x <= $east} continue

  # centre of the driven cells that stand in the top logic
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach sink [[$iterm getNet] getITerms] {
      if {![$sink isInputSignal]} continue
      lassign [[$sink getInst] getLocation] sink_x sink_y
      if {$sink_x < $west || $sink_x > $east} continue
      incr sum_x $sink_x
      incr sum_y $sink_y
      incr count
    }
  }
  if {!$count} continue
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  incr moved
}
utl::info FLW 882 "$moved far registers moved beside the logic they feed"
