# ============================================================================
# eco.tcl
# Timing ECO on the routed database
# ============================================================================

# Runs ahead of the filler cells, on the detailed-routed database. The
# layout is timed with extracted parasitics at both corners, and only what
# is left negative is repaired: new and resized cells are legalized around
# locked neighbours and their nets rerouted.

source flow/common/eco_util.tcl

set ::clock_tree_built 1
lassign [extract_and_time 5_2_eco_before] setup hold
# ECO_READ_FLOW_SDC = 1: the constraints are read again from the level's
# SDC, for a budget that changed after the route (the tile's child inputs,
# tile-12), and the extraction again after them, since a load set after it
# is timed wrongly until it is read again.
if {[info exists ::env(ECO_READ_FLOW_SDC)] && $::env(ECO_READ_FLOW_SDC) == 1} {
  source $::env(FLOW_SDC)
  foreach scene [sta::scenes] {
    read_spef -corner $scene $::env(RESULTS_DIR)/5_2_eco_before.spef
  }
  set_propagated_clock [all_clocks]
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts "eco: constraints read again from $::env(FLOW_SDC)"
}
puts [format "eco: before, setup WNS %.1f ps, hold WNS %.1f ps" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
report_tns -digits 1

# A level's own clock step on the extracted layout, ahead of the timing
# moves (the top: flow/ctn_node/trunk_trim.tcl, by threshold voltage only)
if {[info exists ::env(ECO_CLOCK_TCL)] && $::env(ECO_CLOCK_TCL) ne ""} {
  source $::env(ECO_CLOCK_TCL)
  puts [format "eco: after the clock step, setup WNS %.1f ps, hold WNS %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# Slew and capacitance are judged on the extracted wires too: the placed
# estimate left ten pins of the routed tile over Liberty's 320 ps at SS
# (whole sign-off run of tile-6).
# ECO_REPAIR_ELECTRICAL = 0 reports them and leaves them, since any repair
# costs a detailed route of the whole block (see the tile's configuration).
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: before, $electrical slew or capacitance violations"

# Slew by threshold voltage: the driver of a net whose slew comes near
# Liberty's limit takes its SLVT flavour. ASAP7's three flavours of a cell
# have the same outline, pins and obstructions in their LEFs (only the
# implant layer differs), so the swap needs no placement and no new wire.
# On the routed tile every driver of a slew miss was a single-stage R or L
# cell driving one long net (u_fold_queue.g_entry[15].u_gate.en: NOR2x1 R,
# 20.7 fF of wire from (58, 148) to the clock gate at (31, 75); whole
# sign-off run signoff-tile-3). The margin covers the difference between
# this stage's extraction and sign-off's (16 misses here against 17 there).
set swapped [swap_slew_drivers]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "eco: after %d swaps to SLVT, %d slew or capacitance violations, setup WNS %.1f ps, hold WNS %.1f ps" \
  [dict size $swapped] $electrical [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
set repair_electrical [expr {![info exists ::env(ECO_REPAIR_ELECTRICAL)] || $::env(ECO_REPAIR_ELECTRICAL) != 0}]
# Nets still over ECO_SPLIT_SLEW ps (if set) on the extracted wires after
# the swaps are split below: repair_design estimates the wires again and
# saw 1 of tile-14's 18 slew misses (380.2 ps at worst, every one a load of
# a long net whose driver was SLVT already).
set split_nets {}
if {$repair_electrical && [info exists ::env(ECO_SPLIT_SLEW)] && $::env(ECO_SPLIT_SLEW) ne ""} {
  set split_nets [slew_split_nets $::env(ECO_SPLIT_SLEW)]
  puts "eco: [llength $split_nets] nets with a load over $::env(ECO_SPLIT_SLEW) ps on the extracted wires"
}
if {!$repair_electrical && $electrical > 0} {
  puts "eco: $electrical slew or capacitance violations left (ECO_REPAIR_ELECTRICAL = 0)"
  set electrical 0
}

if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
  puts "eco: nothing to repair"
  return
}

# ECO_REPAIR_TIMING = vt repairs setup by threshold-voltage swaps alone
# (the cells of every failing path, in ECO_VT_ROUNDS rounds),
# which change no outline, pin or wire, and leaves hold as it is: a layout
# whose detailed route takes most of a session (the top) is then not
# routed again. The stage fails if any cell was added, removed, moved or
# given another outline. The default (full) repairs setup and hold with
# every move and routes the changed nets again.
set timing_mode [expr {[info exists ::env(ECO_REPAIR_TIMING)] ? $::env(ECO_REPAIR_TIMING) : "full"}]
if {$timing_mode ni {full vt}} {
  error "eco: ECO_REPAIR_TIMING must be full or vt, not '$timing_mode'"
}
if {$timing_mode eq "vt"} {
  set block [ord::get_db_block]
  set shape {}
  foreach inst [$block getInsts] {
    dict set shape [$inst getName] [list [$inst getLocation] [[$inst getMaster] getWidth] [[$inst getMaster] getHeight]]
  }
  # repair_timing -sequence vt_swap crashed here on its first swap
  # (signal 11 in GlobalRouter::addDirtyNet, node-13e), so the cells of
  # each failing path take their SLVT twins directly, in rounds.
  set rounds [expr {[info exists ::env(ECO_VT_ROUNDS)] ? $::env(ECO_VT_ROUNDS) : 3}]
  # ECO_VT_HOLD_ROOM (ps): a cell whose output has less hold slack than
  # this at the round's start is tight, and each failing path may turn
  # only one tight cell per round, and none with less than
  # ECO_VT_HOLD_MIN ps (default 5). On node-24 the first round turned every
  # cell of each failing path to SLVT (1,162), the tree stage's RVT hold
  # buffers on the parent release inputs among them: eight BUFx2 went from
  # 11.5 to 8.7 ps each at FF, and u_release.in_data_q[128] went from
  # +9.3 ps of hold at the tree stage to -21.0 ps routed, while its setup
  # ended 93 ps in hand (a scratch session on node-24's tree and final
  # databases). One such swap gives about 13 ps of setup at SS for 2.8 ps
  # of hold at FF. Without the variable every cell of a failing path is
  # swapped, as before.
  set hold_room [expr {[info exists ::env(ECO_VT_HOLD_ROOM)] ? $::env(ECO_VT_HOLD_ROOM) : ""}]
  set hold_min  [expr {[info exists ::env(ECO_VT_HOLD_MIN)] ? $::env(ECO_VT_HOLD_MIN) : 5}]
  for {set round 1} {$round <= $rounds && [sta::worst_slack_cmd max] < 0} {incr round} {
    set swaps 0
    set kept {}
    # Path ends are read into instances first: the hold queries below
    # update the timing, which frees them.
    set paths {}
    set candidates {}
    foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set insts {}
      foreach pin [[$end path] pins] {
        set sta_inst [$pin instance]
        if {$sta_inst eq "NULL" || $sta_inst eq ""} continue
        if {[sta::sta_to_db_inst $sta_inst] eq "NULL"} continue
        set name [get_full_name $sta_inst]
        if {[lsearch -exact $insts $name] >= 0} continue
        lappend insts $name
        dict set candidates $name $sta_inst
      }
      lappend paths $insts
    }
    set room {}
    if {$hold_room ne ""} {
      dict for {name sta_inst} $candidates {
        set worst ""
        foreach out [get_pins -quiet -of_objects $sta_inst -filter "direction==output"] {
          set slack [get_property $out slack_min]
          if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
        }
        dict set room $name $worst
      }
    }
    set done {}
    foreach insts $paths {
      set tight_used 0
      foreach name $insts {
        if {[dict exists $done $name]} continue
        set tight [expr {$hold_room ne "" && [dict get $room $name] ne "" && [dict get $room $name] < $hold_room}]
        if {$tight && ($tight_used || [dict get $room $name] < $hold_min)} {
          dict set kept $name 1
          continue
        }
        dict set done $name 1
        set dbinst [sta::sta_to_db_inst [dict get $candidates $name]]
        if {[$dbinst isDoNotTouch]} continue
        # the clock trunk and tree keep their cells (their latency is balanced)
        set clock_cell 0
        foreach iterm [$dbinst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock_cell 1 }
        }
        if {$clock_cell} continue
        set twin [slvt_twin [[$dbinst getMaster] getName]]
        if {$twin eq ""} continue
        $dbinst swapMaster $twin
        incr swaps
        if {$tight} { set tight_used 1 }
      }
    }
    set kept [dict size $kept]
    puts [format "eco: threshold-voltage round %d, %d cells to SLVT, %d kept for hold, setup WNS %.1f ps, hold WNS %.1f ps" \
      $round $swaps $kept [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
    if {$swaps == 0} break
  }
  # Hold by threshold voltage, in ECO_VT_HOLD_ROUNDS rounds (default 0):
  # each path that misses hold at any corner turns its one data cell with
  # the most setup in hand (worst over the corners, at least
  # ECO_VT_SETUP_ROOM ps, default 30) to its next slower flavour (SLVT to
  # LVT, LVT to RVT). Clock cells, registers and blocks keep theirs, as do
  # drivers of a net with a load over 250 ps of slew. A swapped cell whose
  # output then misses setup takes its old flavour back. With the tile's
  # views carrying the derates (views-2), node-24e read 1,248 hold misses
  # at FF, 756 of them within 5 ps, most at tile inputs fed from a child
  # port by one LVT input buffer (signoff-node24v).
  set hold_rounds [expr {[info exists ::env(ECO_VT_HOLD_ROUNDS)] ? $::env(ECO_VT_HOLD_ROUNDS) : 0}]
  set setup_room [expr {[info exists ::env(ECO_VT_SETUP_ROOM)] ? $::env(ECO_VT_SETUP_ROOM) : 30}]
  for {set round 1} {$round <= $hold_rounds && [sta::worst_slack_cmd min] < 0} {incr round} {
    set paths {}
    set candidates {}
    foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set insts {}
      foreach pin [[$end path] pins] {
        set sta_inst [$pin instance]
        if {$sta_inst eq "NULL" || $sta_inst eq ""} continue
        set dbinst [sta::sta_to_db_inst $sta_inst]
        if {$dbinst eq "NULL" || [$dbinst isDoNotTouch]} continue
        if {[slower_twin [[$dbinst getMaster] getName]] eq ""} continue
        set clock_cell 0
        foreach iterm [$dbinst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock_cell 1 }
        }
        if {$clock_cell} continue
        set name [get_full_name $sta_inst]
        if {[lsearch -exact $insts $name] >= 0} continue
        lappend insts $name
        dict set candidates $name $sta_inst
      }
      lappend paths $insts
    }
    set room {}
    dict for {name sta_inst} $candidates {
      set worst ""
      set slew_ok 1
      foreach out [get_pins -quiet -of_objects $sta_inst -filter "direction==output"] {
        set slack [get_property $out slack_max]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $out] -filter "direction==input"] {
          if {[pin_slew_ps $load] > 250.0} { set slew_ok 0 }
        }
      }
      dict set room $name [expr {$slew_ok && $worst ne "" ? $worst : -1e30}]
    }
    set swapped {}
    foreach insts $paths {
      set best ""
      foreach name $insts {
        if {[dict exists $swapped $name]} { set best ""; break }
        if {[dict get $room $name] < $setup_room} continue
        if {$best eq "" || [dict get $room $name] > [dict get $room $best]} { set best $name }
      }
      if {$best eq ""} continue
      set dbinst [sta::sta_to_db_inst [dict get $candidates $best]]
      dict set swapped $best [[$dbinst getMaster] getName]
      $dbinst swapMaster [slower_twin [[$dbinst getMaster] getName]]
    }
    set undone 0
    dict for {name old} $swapped {
      set sta_inst [dict get $candidates $name]
      foreach out [get_pins -quiet -of_objects $sta_inst -filter "direction==output"] {
        set slack [get_property $out slack_max]
        if {$slack ne "" && $slack < 0} {
          [sta::sta_to_db_inst $sta_inst] swapMaster [[ord::get_db] findMaster $old]
          incr undone
          break
        }
      }
    }
    puts [format "eco: hold round %d, %d of %d failing paths slowed a cell, %d undone for setup, setup WNS %.1f ps, hold WNS %.1f ps" \
      $round [dict size $swapped] [llength $paths] $undone \
      [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
    if {[dict size $swapped] == $undone} break
  }
  # The rounds' SLVT cells can push a driver's slew past the limit: the
  # rounds on node-24 left 9 pins over 320 ps at FF where the slew swaps
  # before them had left none. Their drivers take SLVT twins as well.
  set late_swaps [swap_slew_drivers]
  puts "eco: after the rounds, [dict size $late_swaps] drivers to SLVT for slew"
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $shape $name] || [dict get $shape $name] ne [list [$inst getLocation] [[$inst getMaster] getWidth] [[$inst getMaster] getHeight]]} {
      incr changed
    }
  }
  if {$changed > 0 || [dict size $shape] != [llength [$block getInsts]]} {
    error "eco: threshold-voltage repair changed the outline or place of $changed cells, or the cell count"
  }
  puts [format "eco: after threshold-voltage repair, setup WNS %.1f ps, hold WNS %.1f ps, %d slew or capacitance violations" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
  report_tns -digits 1
  return
}

# Cells that were placed before stay where they are.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

global_route -start_incremental
# A level's own edits ahead of the repairs (ECO_PRE_REPAIR_TCL; the tile:
# flow/port_tile/eco_valid.tcl). Nets that it names in ::eco_reroute_nets
# lose their wires below with the changed cells' nets.
set ::eco_reroute_nets {}
if {[info exists ::env(ECO_PRE_REPAIR_TCL)] && $::env(ECO_PRE_REPAIR_TCL) ne ""} {
  source $::env(ECO_PRE_REPAIR_TCL)
  puts [format "eco: after the level's own edits, setup WNS %.1f ps, hold WNS %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
# The nets found above: the farther half of each net's loads goes behind a
# buffer at their centre (flow/common/split_util.tcl). The buffer insertion
# legalizes through the detailed placer, which stops with a floating-point
# exception in a session in which it has not run: it runs once first, with
# the placed cells locked.
if {[llength $split_nets] > 0} {
  source flow/common/split_util.tcl
  detailed_placement
  set tag 0
  foreach dbnet $split_nets {
    incr tag
    if {[split_far_loads $dbnet eco$tag] eq ""} { error "eco: net [$dbnet getName] could not be split" }
  }
  puts "eco: $tag nets split for slew"
}
# ECO_REPAIR_MARGIN (percent, default 10) decides how many nets near the
# limit are buffered as well: each one costs a new route of its wires.
set repair_margin [expr {[info exists ::env(ECO_REPAIR_MARGIN)] ? $::env(ECO_REPAIR_MARGIN) : 10}]
if {$repair_electrical} { repair_design -slew_margin $repair_margin -cap_margin $repair_margin }
repair_timing -setup -setup_margin 0 -skip_last_gasp
repair_timing -hold -hold_margin 2
detailed_placement

# Nets on new or resized cells lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
# Cells beside a new or moved cell get new pin access, and the router then
# stopped on a pin of an untouched neighbour (tile-8: DRT-1231, no access
# point for u_fold_queue.read_ptr[19]$_SDFF_PN0_/SI). The nets of every
# cell within ECO_NEIGHBOUR_UM (default 2 um) of a changed cell in its row
# are routed again too.
set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
  lappend changed_boxes [$inst getBBox]
}
set reach [expr {round(([info exists ::env(ECO_NEIGHBOUR_UM)] ? $::env(ECO_NEIGHBOUR_UM) : 2.0) * [$block getDbUnitsPerMicron])}]
set neighbours 0
if {[llength $changed_boxes] > 0} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    foreach changed $changed_boxes {
      if {[$box yMin] >= [$changed yMax] || [$box yMax] <= [$changed yMin]} continue
      if {[$box xMin] > [$changed xMax] + $reach || [$box xMax] < [$changed xMin] - $reach} continue
      incr neighbours
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        dict set touched [$net getName] $net
      }
      break
    }
  }
}
puts "eco: [llength $changed_boxes] new or changed cells, $neighbours cells beside or among them"

# Instances named in ECO_REROUTE_INSTS have their nets (the clock's aside)
# routed again too. In tile-8 and again in tile-10 (one buffer, 11 nets)
# the router stopped in its third pass on the same untouched pin: "DRT-1231
# Pin u_fold_queue.read_ptr[19]$_SDFF_PN0_/SI does not have access point".
if {[info exists ::env(ECO_REROUTE_INSTS)]} {
  foreach name $::env(ECO_REROUTE_INSTS) {
    set inst [$block findInst $name]
    # the database keeps a bracket inside a flat name escaped
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "eco: ECO_REROUTE_INSTS names $name, which is not in the block" }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      dict set touched [$net getName] $net
    }
  }
}
foreach name $::eco_reroute_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: the level's edits name net $name, which is not in the block" }
  dict set touched $name $net
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1
global_connect

lassign [extract_and_time 5_2_eco_after] setup hold
puts [format "eco: after, setup WNS %.1f ps, hold WNS %.1f ps" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
puts "eco: after, [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] slew or capacitance violations"
report_tns -digits 1
