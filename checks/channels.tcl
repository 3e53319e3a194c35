# ============================================================================
# channels.tcl
# Channel widths between the node's port tiles
# ============================================================================

# ----------------------------------------------------------------------------
# Level, database and report
# ----------------------------------------------------------------------------

set limit  10.0
set lines  {}
set level  [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : ""}]
if {$level eq "" && [info exists ::env(DESIGN_NAME)]} { set level $::env(DESIGN_NAME) }
set report [expr {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne "" ?
                  $::env(CHECK_REPORT) : "build/checks/channels_$level.rpt"}]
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
proc stop {text} { say "ERROR  channels of $::level: $text"; finish 1 }
proc um {dbu} { ord::dbu_to_microns $dbu }

file delete $report
if {$level ne "ctn_node"} { stop "CHECK_LEVEL is '$level', only ctn_node has channels" }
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
# Placed macros
# ----------------------------------------------------------------------------

set tiles  {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {![$inst isPlaced]} { stop "macro [$inst getName] is not placed" }
  set box [$inst getBBox]
  set entry [list [$box xMin] [$box xMax] [$inst getName]]
  if {[$master getName] eq "port_tile"} { lappend tiles $entry } else { lappend macros $entry }
}
set tiles [lsort -integer -index 0 $tiles]
if {[llength $tiles] != 16} { stop "[llength $tiles] placed port_tile instances found, not 16" }

# The widest gap between neighbouring tiles holds the top logic.
set region -1
set widest -1
for {set index 0} {$index < 15} {incr index} {
  set gap [expr {[lindex $tiles $index+1 0] - [lindex $tiles $index 1]}]
  if {$gap > $widest} { set widest $gap; set region $index }
}
set west_tile [lindex $tiles $region]
set east_tile [lindex $tiles $region+1]

# Nothing is drawn between the top logic and its channels, so each side's
# channel is taken to the nearest macro of the top logic.
set inner {}
foreach macro $macros {
  lassign $macro low high
  if {$low >= [lindex $west_tile 1] && $high <= [lindex $east_tile 0]} { lappend inner $macro }
}
if {![llength $inner]} { stop "no macro of the top logic found between [lindex $west_tile 2] and [lindex $east_tile 2]" }
set first [lindex [lsort -integer -index 0 $inner] 0]
set last  [lindex [lsort -integer -index 1 $inner] end]

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

set channels {}
for {set index 0} {$index < 15} {incr index} {
  if {$index == $region} continue
  set west [lindex $tiles $index]
  set east [lindex $tiles $index+1]
  lappend channels [list [lindex $west 2] [lindex $east 2] [expr {[lindex $east 0] - [lindex $west 1]}]]
}
lappend channels [list [lindex $west_tile 2] "top logic ([lindex $first 2])" [expr {[lindex $first 0] - [lindex $west_tile 1]}]]
lappend channels [list "top logic ([lindex $last 2])" [lindex $east_tile 2] [expr {[lindex $east_tile 0] - [lindex $last 1]}]]

set failed 0
set widest 0.0
foreach channel $channels {
  lassign $channel west east width
  set width [um $width]
  set widest [expr {max($widest, $width)}]
  set bad [expr {$width > $limit || $width <= 0}]
  if {$bad} { incr failed }
  say [format "%-9s  channel  %7.3f um  at most %.0f um  %s  %s to %s" $level $width $limit \
         [expr {$bad ? "FAIL" : "pass"}] $west $east]
}
say [format "%-9s  channels %7.3f um  widest of %d" $level $widest [llength $channels]]
if {$failed} { say "FAIL  $failed of [llength $channels] channels are wider than [format %.0f $limit] um or closed" }
finish $failed
