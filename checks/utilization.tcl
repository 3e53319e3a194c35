# ============================================================================
# utilization.tcl
# Placement utilization of the port tile and top logic
# ============================================================================

# ----------------------------------------------------------------------------
# Level, database and report
# ----------------------------------------------------------------------------

set target 52.0
set lines  {}
set level  [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : ""}]
if {$level eq "" && [info exists ::env(DESIGN_NAME)]} { set level $::env(DESIGN_NAME) }
set report [expr {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne "" ?
                  $::env(CHECK_REPORT) : "build/checks/utilization_$level.rpt"}]
set database [expr {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne "" ?
                    $::env(CHECK_DB) : "build/$level/results/asap7/$level/base/6_final.odb"}]

proc say {text} { lappend ::lines $text; puts $text }
proc finish {failed} {
  file mkdir [file dirname $::report]
  set out [open $::report w]
  puts $out [join $::lines \n]
  close $out
  if {$failed} { exit 1 }
}
proc stop {text} { say "ERROR  utilization of $::level: $text"; finish 1 }
proc um  {dbu}  { ord::dbu_to_microns $dbu }
proc um2 {area} { expr {$area / double([[ord::get_db_block] getDefUnits]) ** 2} }

file delete $report
if {$level ni {port_tile ctn_node}} { stop "CHECK_LEVEL is '$level', not port_tile or ctn_node" }
if {![file readable $database]} { stop "cannot read database $database" }
say "database $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} { stop "$database does not hold $level" }

# A test case may damage the design first.
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  say "case     $::env(CHECK_EDIT)"
  if {[catch {source $::env(CHECK_EDIT)} message]} { stop "case $::env(CHECK_EDIT) failed: $message" }
}

# ----------------------------------------------------------------------------
# Measured area
# ----------------------------------------------------------------------------

# Fill and decap cells (CORE SPACER) come with the fill step and would count
# every free site, so they are left out. Taps and tie cells take sites and stay in.
set core [$block getCoreArea]
if {$level eq "port_tile"} {
  set what "core"
  set x0 [$core xMin]
  set x1 [$core xMax]
} else {
  set tiles [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "port_tile"} continue
    list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [$inst getName]
  }]]
  if {[llength $tiles] < 2} { stop "[llength $tiles] port_tile instances found, the region needs two" }

  # The top logic lies in the widest gap between neighbouring tiles, its
  # channels to the tiles included.
  set widest -1
  foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
    set gap [expr {[lindex $east 0] - [lindex $west 1]}]
    if {$gap > $widest} {
      set widest $gap
      set x0 [lindex $west 1]
      set x1 [lindex $east 0]
      set what "top logic region between [lindex $west 2] and [lindex $east 2]"
    }
  }
  if {$widest <= 0} { stop "the tiles leave no gap for the top logic" }
}
set y0 [$core yMin]
set y1 [$core yMax]

set cell_area 0.0
set cells     0
set outside   0
set taps      0
set left_area 0.0
set unplaced  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  if {![$inst isPlaced]} { lappend unplaced [$inst getName]; continue }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
    incr outside
    if {[$master getType] eq "CORE_WELLTAP"} { incr taps; continue }
    set left_area [expr {$left_area + double([$master getWidth]) * [$master getHeight]}]
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  incr cells
}
if {[llength $unplaced]} { stop "[llength $unplaced] standard cells are not placed, such as [lindex $unplaced 0]" }
if {!$cells} { stop "no standard cells found in the $what" }

# ----------------------------------------------------------------------------
# Blocked area
# ----------------------------------------------------------------------------

# Macro outlines and hard placement blockages inside the measured box, as the
# area of their union
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend boxes [$inst getBBox]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend boxes [$blockage getBBox] }
}
set clipped {}
foreach box $boxes {
  set bx0 [expr {max([$box xMin], $x0)}]
  set by0 [expr {max([$box yMin], $y0)}]
  set bx1 [expr {min([$box xMax], $x1)}]
  set by1 [expr {min([$box yMax], $y1)}]
  if {$bx0 < $bx1 && $by0 < $by1} { lappend clipped [list $bx0 $by0 $bx1 $by1] }
}
set edges_x [lsort -integer -unique [concat {*}[lmap box $clipped { list [lindex $box 0] [lindex $box 2] }]]]
set edges_y [lsort -integer -unique [concat {*}[lmap box $clipped { list [lindex $box 1] [lindex $box 3] }]]]
set blocked 0.0
foreach left [lrange $edges_x 0 end-1] right [lrange $edges_x 1 end] {
  foreach bottom [lrange $edges_y 0 end-1] top [lrange $edges_y 1 end] {
    foreach box $clipped {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 <= $left && $bx1 >= $right && $by0 <= $bottom && $by1 >= $top} {
        set blocked [expr {$blocked + double($right - $left) * ($top - $bottom)}]
        break
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
if {$area - $blocked <= 0} { stop "the $what is fully blocked" }
set utilization [expr {100.0 * $cell_area / ($area - $blocked)}]
set failed [expr {$utilization > $target}]

say [format "%-9s  utilization  %6.2f%%  at most %.0f%%  %s" $level $utilization $target \
       [expr {$failed ? "FAIL" : "pass"}]]
say [format "           %s, x %.3f to %.3f um, y %.3f to %.3f um" $what [um $x0] [um $x1] [um $y0] [um $y1]]
say [format "           %.1f um2 of %d standard cells over %.1f um2 less %.1f um2 of macros and blockages" \
       [um2 $cell_area] $cells [um2 $area] [um2 $blocked]]
if {$outside} {
  say [format "           %d standard cells (%.1f um2) and %d taps outside it are not counted" \
         [expr {$outside - $taps}] [um2 $left_area] $taps]
}
if {$failed} { say "FAIL  utilization of the $what is over [format %.0f $target]%" }
finish $failed
