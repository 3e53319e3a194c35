# ============================================================================
# refresh.tcl
# Hold and slew repair on the top's routed database, whose wires are then
# all taken up for a fresh global and detailed route
# ============================================================================

# Why: node-24's routed top reads -22.15 ps of hold at FF (signoff-node24w),
# which the tree stage's repair on estimated wires did not see, and its
# router stopped after one pass. The hold ECO on the routed database
# (flow/ctn_node/hold_eco.tcl) reached 0.0 ps in its own timing (node-24r),
# but every further router run on a routed top database stopped on flops'
# D pins without an access point (DRT-1231: node-24r after the ECO, node24x
# without it). Here the ECO's cells stay and every wire is taken up, so that
# the global router and a detailed route of several passes in one run
# (drt_snapshots.tcl) start from an unrouted, placed database, as node-24's
# own first route did. The stage writes 4_cts.odb of its variant, from which
# the flow's global route goes on.

source $::env(SCRIPTS_DIR)/load.tcl
if {[info exists ::env(HOLD_ECO_RESUME)] && $::env(HOLD_ECO_RESUME) == 1} {
  load_design 5_2_hold_vt.odb 5_1_grt.sdc
} else {
  load_design 5_2_route.odb 5_1_grt.sdc
}
set_propagated_clock [all_clocks]

source flow/ctn_node/hold_eco.tcl

# Slew: a net whose load pins stand within REFRESH_SLEW_MARGIN ps of
# Liberty's 320 ps at any corner, on the extracted wires, and whose driver
# is SLVT already (the ECO stage's swaps leave such nets over: node-24's
# nine pins at FF, 327.6 ps worst, are the loads of one SLVT BUFx10 with 34
# loads, and a BUFx16f there still leaves five over, read in a scratch
# session), is split: the half of its loads farther from the driver gets a
# buffer of the driver's own cell at their centre.
set slew_limit_ps 320.0
set slew_margin_ps [expr {[info exists ::env(REFRESH_SLEW_MARGIN)] ? $::env(REFRESH_SLEW_MARGIN) : 15}]
set split_nets {}
foreach inst [get_cells *] {
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    if {[pin_slew_ps $pin] <= $slew_limit_ps - $slew_margin_ps} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set name [get_full_name $net]
    if {![dict exists $split_nets $name] || [pin_slew_ps $pin] > [lindex [dict get $split_nets $name] 0]} {
      dict set split_nets $name [list [pin_slew_ps $pin] $net]
    }
  }
}
source flow/common/split_util.tcl
set before_split {}
foreach inst [[ord::get_db_block] getInsts] { dict set before_split [$inst getName] 1 }
set split_count 0
dict for {name entry} $split_nets {
  lassign $entry worst net
  set dbnet [sta::sta_to_db_net $net]
  if {$dbnet eq "NULL"} { error "refresh: net $name of the slew list is not in the block" }
  set out [$dbnet getFirstOutput]
  if {$out eq "NULL"} {
    puts [format "refresh: net %s (%.1f ps) has no driver; not split" $name $worst]
    continue
  }
  set driver [$out getInst]
  if {![regexp {_SL$} [[$driver getMaster] getName]]} {
    puts [format "refresh: net %s (%.1f ps): driver %s is not SLVT; the ECO stage swaps it" $name $worst [[$driver getMaster] getName]]
    continue
  }
  incr split_count
  if {[split_far_loads $dbnet $split_count] eq ""} { incr split_count -1 }
}
puts "refresh: $split_count nets split for slew"
if {$split_count} {
  legalize_new_cells $before_split
} else {
  check_placement -verbose
}

# Every wire of every net that is not a supply net is taken up, and the
# global router's guides with it; the flow's global route follows.
set taken 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr taken
  }
  $net clearGuides
}
puts "refresh: wires of $taken nets taken up"
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
