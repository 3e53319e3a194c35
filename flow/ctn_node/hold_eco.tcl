# ============================================================================
# hold_eco.tcl
# Hold repair with buffers on the top's routed database, ahead of the
# router's further passes (flow/ctn_node/reroute.tcl, REROUTE_HOLD_REPAIR)
# ============================================================================

# The top's tree stage repairs hold on estimated wires. Routed, node-24 read
# -22.15 ps at FF on 336 endpoints (signoff-node24p): the parent release
# inputs (192), rst_net_n, the SRAM write data (33) and the child flit data
# into tiles 8 and 10 (106). The ECO stage ahead of the fillers swaps
# threshold voltages only, since a buffer costs a detailed route, which the
# further passes of the router give here anyway: the new buffers are placed
# among locked cells, their nets and their neighbours' lose their wires, and
# the passes that follow route them.
#
# The parent release inputs sit in a narrow window: on node-24 their hold
# buffers (BUFx2 RVT) took 28.3 ps each at SS and 11.2 ps at FF, so each
# picosecond of hold at FF cost 2.5 ps of setup at SS, where they already
# missed by 1 ps. The SLVT buffer takes 15.2 ps at SS and 8.5 ps at FF
# (1.8 to 1), read from the same run's reports. On each failing hold path
# whose endpoint has less than HOLD_ECO_SETUP_ROOM ps of setup slack, the
# buffers take their SLVT twins, and repair adds SLVT buffers only.
#
# State: on node-24r (runs/node_place.rst) the stage reached hold 0.0 ps
# and setup +0.1 ps in its own timing, but the router's pass over its nets
# stopped on D pins of u_request flops without an access point (DRT-1231),
# so no layout has come out of it yet.

# The ECO stage's own moves come first, so that hold is judged on the
# clock and the setup paths that it leaves: extraction, the trunk trim,
# slew and setup by threshold voltage (flow/common/eco.tcl, mode vt; it
# runs again ahead of the fillers on the rerouted layout).
# HOLD_ECO_RESUME = 1: reroute.tcl has read the database that an earlier
# run of this stage wrote after the threshold-voltage stage, and this stage
# reads that run's extraction (the swaps change no wire); the result is the
# same.
if {[info exists ::env(HOLD_ECO_RESUME)] && $::env(HOLD_ECO_RESUME) == 1} {
  source flow/common/eco_util.tcl
  set ::clock_tree_built 1
  foreach scene [sta::scenes] {
    read_spef -corner $scene $::env(RESULTS_DIR)/5_2_eco_before.spef
  }
  set_propagated_clock [all_clocks]
} else {
  source flow/common/eco.tcl
  write_db $::env(RESULTS_DIR)/5_2_hold_vt.odb
}
# The platform's list of cells not to use (delay cells among them) holds
# for the repairs below as in every stage.
set_dont_use $::env(DONT_USE_CELLS)
puts [format "hold_eco: after the threshold-voltage stage, setup WNS %.1f ps, hold WNS %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

set setup_room [expr {([info exists ::env(HOLD_ECO_SETUP_ROOM)] ? $::env(HOLD_ECO_SETUP_ROOM) : 60) * 1e-12}]
set hold_margin [expr {[info exists ::env(HOLD_ECO_MARGIN)] ? $::env(HOLD_ECO_MARGIN) : 3}]

proc hold_eco_step {what} {
  puts [format "hold_eco: %s, setup WNS %.1f ps, hold WNS %.1f ps" $what \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  if {[sta::worst_slack_cmd max] < -5e-12} {
    report_checks -path_delay max -group_path_count 3 -format end
    report_checks -path_delay max -fields {cap slew fanout} -digits 1
  }
}

# Buffers on failing hold paths, to SLVT where the endpoint's setup is
# tight. A search frees the path ends of the one before it, so each
# search's ends are read into pins and instances (which stay) before the
# next.
set hold_ends {}
foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set buffers {}
  foreach pin [[$end path] pins] {
    set sta_inst [$pin instance]
    if {$sta_inst eq "NULL" || $sta_inst eq ""} continue
    lappend buffers $sta_inst
  }
  lappend hold_ends [list [$end pin] [$end slack] $buffers]
}
set end_pins {}
foreach entry $hold_ends { lappend end_pins [lindex $entry 0] }
set setup_slack {}
if {[llength $end_pins]} {
  foreach end [find_timing_paths -path_delay max -to $end_pins -group_path_count 100000 -endpoint_path_count 1] {
    dict set setup_slack [$end pin] [$end slack]
  }
}
set swaps 0
set ends 0
set tight 0
foreach entry $hold_ends {
  lassign $entry pin hold_slack instances
  incr ends
  set setup [expr {[dict exists $setup_slack $pin] ? [dict get $setup_slack $pin] : 1.0}]
  if {$ends <= 20} {
    puts [format "hold_eco: %-60s hold %6.1f ps, setup %6.1f ps" [get_full_name $pin] [expr {$hold_slack * 1e12}] [expr {$setup * 1e12}]]
  }
  if {$setup >= $setup_room} continue
  incr tight
  foreach sta_inst $instances {
    set dbinst [sta::sta_to_db_inst $sta_inst]
    if {$dbinst eq "NULL" || [$dbinst isDoNotTouch]} continue
    set master [[$dbinst getMaster] getName]
    if {![regexp {^BUF} $master]} continue
    set twin [slvt_twin $master]
    if {$twin eq ""} continue
    $dbinst swapMaster $twin
    incr swaps
  }
}
puts [format "hold_eco: %d failing hold endpoints, %d with setup slack under %.0f ps, %d buffers on their paths to SLVT" \
  $ends $tight [expr {$setup_room * 1e12}] $swaps]
puts [format "hold_eco: after the swaps, setup WNS %.1f ps, hold WNS %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Repair adds SLVT buffers only.
set_dont_use [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}]

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
global_route -start_incremental
# No slew repair here: repair_design, run so on node-24's routed database
# before the list of cells not to use was applied in this session, strung
# seven HB1xp67 delay cells along the long net of a SLVT BUFx10 and took
# setup from +0.1 to -364.7 ps.
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 3
hold_eco_step "after repair_timing"

# repair_timing left endpoints that it could not mend (RSZ-0064; in a
# scratch session on node-24's routed database, the reset's first stage
# among them, with 100 ps of setup slack left after its buffers' swap).
# Each such endpoint gets a chain of SLVT buffers ahead of its pin, as long
# as the hold miss needs (8.5 ps each at FF) and its setup slack allows
# (16 ps each at SS, 5 ps kept).
set buffer_ff 8.5e-12
set buffer_ss 16.0e-12
set left {}
# -slack_max reads the session's time unit (ps), so the value below,
# 3e-12 ps, takes the endpoints under 0 only, as in the node-24r runs.
foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {$hold_margin * 1e-12}]] {
  lappend left [list [$end pin] [$end slack]]
}
set setup_slack {}
set end_pins {}
foreach entry $left { lappend end_pins [lindex $entry 0] }
if {[llength $end_pins]} {
  foreach end [find_timing_paths -path_delay max -to $end_pins -group_path_count 100000 -endpoint_path_count 1] {
    dict set setup_slack [$end pin] [$end slack]
  }
}
set chained 0
set chain_buffers 0
set short 0
foreach entry $left {
  lassign $entry pin hold_slack
  set setup [expr {[dict exists $setup_slack $pin] ? [dict get $setup_slack $pin] : 1.0}]
  set need [expr {int(ceil(($hold_margin * 1e-12 - $hold_slack) / $buffer_ff))}]
  set room [expr {int(floor(($setup - 5e-12) / $buffer_ss))}]
  set count [expr {min($need, $room)}]
  if {$count < $need} { incr short }
  if {$count < 1} continue
  incr chained
  for {set k 0} {$k < $count} {incr k} {
    incr chain_buffers
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $pin \
      -buffer_name hold_chain_$chain_buffers -net_name hold_chain_net_$chain_buffers
  }
}
puts "hold_eco: [llength $left] endpoints left within the margin, $chained given $chain_buffers chain buffers, $short of them short of setup room"
# The new cells' nets have no parasitics yet; the others keep their
# extracted ones.
hold_eco_step "after the chains (new nets without wires)"

# The new cells keep a site free on each side. This was tried against the
# router's stop on flops' D pins without an access point (DRT-1231,
# node-24r) and did not change it; a later scratch session found no new
# cell within 2 um of those flops.
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend new_insts [$inst getName] }
}
if {[llength $new_insts]} {
  set_placement_padding -instances [get_cells $new_insts] -left 1 -right 1
}
report_tns -digits 1
detailed_placement

# New cells' nets, and the nets of the cells beside them in their row
# (within 2 um, for pin access, as in the ECO stage), lose their wires.
set new_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  if {![dict exists $before [$inst getName]]} { lappend new_boxes [$inst getBBox] }
}
set touched {}
set reach [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  set near 0
  if {![dict exists $before [$inst getName]]} {
    set near 1
  } else {
    foreach other $new_boxes {
      if {[$box yMin] >= [$other yMax] || [$box yMax] <= [$other yMin]} continue
      if {[$box xMin] > [$other xMax] + $reach || [$box xMax] < [$other xMin] - $reach} continue
      set near 1
      break
    }
  }
  if {!$near} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    dict set touched [$net getName] $net
  }
}
# Every cell on a new cell's nets loses the wires of all its signal nets
# too: the remedy for DRT-1231 after an ECO in the sign-off tool's notes on
# closing. On node-24r it did not change the router's stop on three flops'
# D pins, which were not on the new cells' nets.
set joined 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      incr joined
      foreach other_iterm [[$other getInst] getITerms] {
        set other_net [$other_iterm getNet]
        if {$other_net eq "NULL" || [$other_net isSpecial] || [$other_net getSigType] eq "CLOCK"} continue
        dict set touched [$other_net getName] $other_net
      }
    }
  }
}
# Cells named in HOLD_ECO_REROUTE_INSTS have their signal nets routed
# again too. The router stopped in its first pass on the D pins of three
# flops (DRT-1231, node-24r) in three tries: with the new cells against
# their neighbours, with a site kept free beside the new cells, and with
# every net of every cell on a new cell's nets unrouted.
if {[info exists ::env(HOLD_ECO_REROUTE_INSTS)]} {
  foreach name $::env(HOLD_ECO_REROUTE_INSTS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "hold_eco: HOLD_ECO_REROUTE_INSTS names $name, which is not in the block" }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
global_connect
puts "hold_eco: [llength $new_boxes] new cells, [dict size $touched] nets to route again"
