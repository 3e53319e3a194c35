# ============================================================================
# cell_mix.tcl
# SLVT share of a level's standard cells
# ============================================================================

# ----------------------------------------------------------------------------
# Level, database and report
# ----------------------------------------------------------------------------

set limit  28.0
set lines  {}
set level  [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : ""}]
if {$level eq "" && [info exists ::env(DESIGN_NAME)]} { set level $::env(DESIGN_NAME) }
set report [expr {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne "" ?
                  $::env(CHECK_REPORT) : "build/checks/cell_mix_$level.rpt"}]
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
proc stop {text} { say "ERROR  cell mix of $::level: $text"; finish 1 }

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
# Threshold voltage of every standard cell
# ----------------------------------------------------------------------------

# The ASAP7 libraries mark the threshold voltage in the cell name's suffix
# (_SL, _L, _R, _SRAM), not with the letters SLVT. Macros (tiles, SRAMs) and
# physical-only cells (taps, fill, decap, end caps, antenna diodes) are not
# counted. Tie cells are.
set physical {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
              ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set names    {SL SLVT L LVT R RVT SRAM SRAM}
set count    {SLVT 0 LVT 0 RVT 0 SRAM 0}
set skipped  0
set unknown  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] in $physical} { incr skipped; continue }
  if {![regexp {_ASAP7_75t_(SL|L|R|SRAM)$} [$master getName] -> suffix]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr count [dict get $names $suffix]
}
if {[llength $unknown]} {
  stop "[llength $unknown] standard cells of no known threshold voltage, such as [lindex $unknown 0]"
}
set total [tcl::mathop::+ {*}[dict values $count]]
if {!$total} { stop "no standard cells found" }

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set share  [expr {100.0 * [dict get $count SLVT] / $total}]
set failed [expr {$share > $limit}]
say [format "%-9s  SLVT share   %6.2f%%  at most %.0f%%  %s" $level $share $limit \
       [expr {$failed ? "FAIL" : "pass"}]]
say [format "           %d SLVT of %d standard cells (LVT %d, RVT %d, SRAM %d), %d physical-only cells not counted" \
       [dict get $count SLVT] $total [dict get $count LVT] [dict get $count RVT] [dict get $count SRAM] $skipped]
if {$failed} { say "FAIL  SLVT share of $level is over [format %.0f $limit]%" }
finish $failed
