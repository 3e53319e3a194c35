# ============================================================================
# gated_flops.tcl
# Share of a level's flops behind clock gates
# ============================================================================

# ----------------------------------------------------------------------------
# Level, database and report
# ----------------------------------------------------------------------------

set target 90.0
set lines  {}
set level  [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : ""}]
if {$level eq "" && [info exists ::env(DESIGN_NAME)]} { set level $::env(DESIGN_NAME) }
set report [expr {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne "" ?
                  $::env(CHECK_REPORT) : "build/checks/gated_flops_$level.rpt"}]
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
proc stop {text} { say "ERROR  gated flops of $::level: $text"; finish 1 }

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
# Clock tracing
# ----------------------------------------------------------------------------

# No Liberty is read, so cells are told apart by their ASAP7 family names:
# flops DFF, SDF and ASYNC_DFF, latches DHL and DLL, clock gates ICG, and
# the buffers and inverters a clock tree is built from BUF, INV, CKINVDC and HB.
# Any other cell with a clock pin stops the check.
proc family {master} {
  set name [$master getName]
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} { return flop }
  if {[regexp {^(DHL|DLL)} $name]}           { return latch }
  if {[regexp {^ICG} $name]}                 { return gate }
  if {[regexp {^(BUF|INV|CKINV|HB)} $name]}  { return repeater }
  return other
}

proc clock_pin {inst} {
  set pins [lmap iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set iterm
  }]
  if {[llength $pins] != 1} {
    stop "[$inst getName] ([[$inst getMaster] getName]) has [llength $pins] clock pins"
  }
  return [lindex $pins 0]
}

# What a clock net comes from, back through repeaters: "gate" for a clock
# gate's output, otherwise what ends the walk. Results are kept per net
# because every flop of a branch asks for the same nets.
set source_of {}
proc clock_source {net} {
  set walked {}
  while {1} {
    if {$net eq "NULL"} { set found "no net"; break }
    set id [$net getId]
    if {[dict exists $::source_of $id]} { set found [dict get $::source_of $id]; break }
    lappend walked $id
    if {[llength $walked] > 64} { set found "a repeater loop"; break }

    set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
    set ports   [lmap bterm [$net getBTerms] { if {[$bterm getIoType] ni {INPUT INOUT}} continue; set bterm }]
    if {[llength $drivers] + [llength $ports] == 0} { set found "no driver"; break }
    if {[llength $drivers] + [llength $ports] > 1} {
      stop "clock net [$net getName] has [expr {[llength $drivers] + [llength $ports]}] drivers"
    }
    if {[llength $ports]} { set found "port [[lindex $ports 0] getName]"; break }

    set driver [[lindex $drivers 0] getInst]
    set master [$driver getMaster]
    switch [family $master] {
      gate     { set found gate; break }
      repeater {
        set inputs [lmap iterm [$driver getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        if {[llength $inputs] != 1} { stop "repeater [$driver getName] has [llength $inputs] inputs" }
        set net [[lindex $inputs 0] getNet]
      }
      default  { set found "[regsub {x.*} [$master getName] {}] cell [$driver getName]"; break }
    }
  }
  foreach id $walked { dict set ::source_of $id $found }
  return $found
}

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

set flops   0
set gated   0
set latches 0
set gates   0
set ungated {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set kind [family $master]
  switch $kind {
    latch { incr latches; continue }
    gate  { incr gates; continue }
    flop  {}
    default {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} { stop "clocked cell [$inst getName] ([$master getName]) of no known kind" }
      }
      continue
    }
  }
  incr flops
  set found [clock_source [[clock_pin $inst] getNet]]
  if {$found eq "gate"} { incr gated } else { dict incr ungated $found }
}
if {!$flops} { stop "no flops found" }

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set share  [expr {100.0 * $gated / $flops}]
set failed [expr {$share < $target}]
say [format "%-9s  gated flops  %6.2f%%  at least %.0f%%  %s" $level $share $target \
       [expr {$failed ? "FAIL" : "pass"}]]
say [format "           %d of %d flops behind %d clock gates, %d latches not counted" $gated $flops $gates $latches]
foreach {found number} [lsort -stride 2 -index 1 -integer -decreasing $ungated] {
  say [format "           %6d ungated, clocked from %s" $number $found]
}
if {$failed} { say "FAIL  gated flop share of $level is under [format %.0f $target]%" }
finish $failed
