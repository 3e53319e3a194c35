# ============================================================================
# grt_split.tcl
# Nets near the slew limit on the global route split ahead of the detailed
# route
# ============================================================================

# Sourced at the end of the top's global route (POST_GLOBAL_ROUTE_TCL), with
# the global route's parasitics estimated at both corners. Every signal net
# (no clock net) with at least GRT_SPLIT_MIN_LOADS loads whose worst load slew on that
# estimate is GRT_SPLIT_SLEW ps or more has its farther half of loads put
# behind a buffer (flow/common/split_util.tcl). The new buffers are
# legalized with every other cell locked, and their nets are routed by the
# global router incrementally, ahead of the database that the detailed
# route reads. The rule replaces a list of net names, which changed with
# every placement (node-24's net20097 was node-28's net20120, routed unsplit
# on node-29 with 33 pins at 448.6 ps). Hook scripts run inside a procedure:
# what the procedures here share is passed as arguments.

source flow/common/split_util.tcl

namespace eval grt_split {}

# The worst slew over the net's load pins on the present parasitics, in the
# constraints' time unit (ps), and the number of load pins
proc grt_split::load_slew {dbnet} {
  set worst 0.0
  set count 0
  foreach iterm [$dbnet getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set pin [iterm_pin $iterm]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    incr count
  }
  return [list $worst $count]
}

proc grt_split::run {limit min_loads} {
  set block [ord::get_db_block]
  set chosen {}
  foreach dbnet [$block getNets] {
    if {[$dbnet isSpecial] || [$dbnet getSigType] ne "SIGNAL"} { continue }
    set loads 0
    set driven 0
    set clocked 0
    foreach iterm [$dbnet getITerms] {
      if {[$iterm isOutputSignal]} {
        set driven 1
      } elseif {[$iterm isInputSignal]} {
        incr loads
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clocked 1 }
      }
    }
    # clock nets: the tree's nets are marked CLOCK, and a net into a
    # register's or a clock gate's clock pin is one too
    if {!$driven || $clocked || $loads < $min_loads} { continue }
    lassign [grt_split::load_slew $dbnet] worst count
    if {$worst >= $limit} { lappend chosen [list $dbnet $worst $count] }
  }
  puts [format "grt_split: %d nets with %d loads or more at %.0f ps or more of load slew on the estimate" \
    [llength $chosen] $min_loads $limit]
  if {[llength $chosen] == 0} { return }

  set before {}
  foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
  global_route -start_incremental
  # The buffer insertion legalizes through the detailed placer, which stops
  # with a floating-point exception (dpl::Opendp::pointOffMacro) in a
  # session in which it has not run: it runs once here with every cell
  # locked, so that nothing moves.
  legalize_new_cells $before
  set pairs {}
  set tag 0
  foreach entry [lsort -real -decreasing -index 1 $chosen] {
    lassign $entry dbnet worst count
    incr tag
    set name [$dbnet getName]
    set new_net [split_far_loads $dbnet grt$tag]
    if {$new_net eq ""} { error "grt_split: net $name could not be split" }
    lappend pairs $name $worst $dbnet $new_net
  }
  legalize_new_cells $before
  global_route -end_incremental

  estimate_parasitics -global_routing
  set after 0.0
  foreach {name worst old_net new_net} $pairs {
    lassign [grt_split::load_slew $old_net] near
    lassign [grt_split::load_slew $new_net] far
    if {[llength [$new_net getGuides]] == 0} { error "grt_split: net [$new_net getName] has no global route" }
    puts [format "grt_split: net %s, worst load slew %.1f ps before, %.1f and %.1f ps after" $name $worst $near $far]
    set after [expr {max($after, $near, $far)}]
  }
  puts [format "grt_split: %d nets split, worst load slew of their halves %.1f ps" [expr {[llength $pairs] / 4}] $after]
}

# GRT_REPAIR_DESIGN = 1: slew and capacitance are first repaired on the
# global route's parasitics with the project's margins (SLEW_MARGIN,
# CAP_MARGIN), which adds repeaters along a long driver wire where a split
# of the loads cannot help (node-32: scan_en's strip feeds at 1,231 and
# 978 ps after the split). Cells keep their place unless a repair moves
# them, and the moved and new cells' nets are routed again.
proc grt_split::repair {slew_margin cap_margin} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
  puts [format "grt_split: before repair, %d slew and %d capacitance violations on the estimate" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  global_route -start_incremental
  # the detailed placer runs once with every cell locked (see below)
  legalize_new_cells $before
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  set added [expr {[llength [$block getInsts]] - [dict size $before]}]
  puts [format "grt_split: after repair, %d cells more, %d slew and %d capacitance violations on the estimate" \
    $added [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

if {[info exists ::env(GRT_REPAIR_DESIGN)] && $::env(GRT_REPAIR_DESIGN) == 1} {
  grt_split::repair $::env(SLEW_MARGIN) $::env(CAP_MARGIN)
}
grt_split::run $::env(GRT_SPLIT_SLEW) $::env(GRT_SPLIT_MIN_LOADS)
