# ============================================================================
# eco.tcl
# Timing ECO on the routed database
# ============================================================================

# Runs ahead of the filler cells, on the detailed-routed database. The
# layout is timed with extracted parasitics at both corners, and only what
# is left negative is repaired: new and resized cells are legalized around
# locked neighbours and their nets rerouted.

proc extract_and_time {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef
  }
  set_propagated_clock [all_clocks]
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
}

set ::clock_tree_built 1
lassign [extract_and_time 5_2_eco_before] setup hold
puts [format "eco: before, setup WNS %.1f ps, hold WNS %.1f ps" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
report_tns -digits 1

if {$setup >= 0 && $hold >= 0} {
  puts "eco: nothing to repair"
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
report_tns -digits 1
