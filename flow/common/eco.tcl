# ============================================================================
# eco.tcl
# Timing ECO on the routed database
# ============================================================================

# Runs ahead of the filler cells, on the detailed-routed database. The
# layout is timed with extracted parasitics at both corners, and only what
# is left negative is repaired: new and resized cells are legalized around
# locked neighbours and their nets rerouted.

# Extraction runs in a session of its own on a written copy of the
# database: extract_parasitics drops the router's patches from the database
# that it runs in, and the layout written afterwards then breaks the
# minimum-area rule wherever a patch stood (whole sign-off run of tile-6,
# 13,687 markers on M2).
proc extract_and_time {name} {
  set odb  $::env(RESULTS_DIR)/$name.odb
  set spef $::env(RESULTS_DIR)/$name.spef
  set tcl  $::env(RESULTS_DIR)/$name.extract.tcl
  write_db $odb
  set script [open $tcl w]
  puts $script "read_db $odb"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $spef"
  close $script
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $tcl >& $::env(LOG_DIR)/$name.extract.log
  file delete $odb
  # One extraction model serves both corners; each corner (a scene in this
  # sta) reads the file, since the stock report reads it once only.
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
  set_propagated_clock [all_clocks]
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
}

set ::clock_tree_built 1
lassign [extract_and_time 5_2_eco_before] setup hold
puts [format "eco: before, setup WNS %.1f ps, hold WNS %.1f ps" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
report_tns -digits 1

# Slew and capacitance are judged on the extracted wires too: the placed
# estimate left ten pins of the routed tile over Liberty's 320 ps at SS
# (whole sign-off run of tile-6).
# ECO_REPAIR_ELECTRICAL = 0 reports them and leaves them, since any repair
# costs a detailed route of the whole block (see the tile's configuration).
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: before, $electrical slew or capacitance violations"
set repair_electrical [expr {![info exists ::env(ECO_REPAIR_ELECTRICAL)] || $::env(ECO_REPAIR_ELECTRICAL) != 0}]
if {!$repair_electrical && $electrical > 0} {
  puts "eco: $electrical slew or capacitance violations left (ECO_REPAIR_ELECTRICAL = 0)"
  set electrical 0
}

if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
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
if {$repair_electrical} { repair_design -slew_margin 10 -cap_margin 10 }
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
puts "eco: after, [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] slew or capacitance violations"
report_tns -digits 1
