# ============================================================================
# reroute.tcl
# Further passes of the detailed router on a routed database
# ============================================================================

# The top's first route stops after one pass of the detailed router (see
# the configuration). This stage reads that routed database (copied in as
# 5_2_route.odb of another flow variant) and gives the router
# REROUTE_PASSES further passes, which start from the wires and markers
# there. The result is written in place, so that the variant continues with
# the fillers, the final report and the GDS.

source $::env(SCRIPTS_DIR)/load.tcl
if {[info exists ::env(HOLD_ECO_RESUME)] && $::env(HOLD_ECO_RESUME) == 1} {
  load_design 5_2_hold_vt.odb 5_1_grt.sdc
} else {
  load_design 5_2_route.odb 5_1_grt.sdc
}
set_propagated_clock [all_clocks]

# REROUTE_HOLD_REPAIR = 1: hold repair with buffers first
# (flow/ctn_node/hold_eco.tcl), whose nets the passes then route.
if {[info exists ::env(REROUTE_HOLD_REPAIR)] && $::env(REROUTE_HOLD_REPAIR) == 1} {
  source flow/ctn_node/hold_eco.tcl
}

set passes $::env(REROUTE_PASSES)
if {![string is integer -strict $passes] || $passes < 1} {
  error "REROUTE_PASSES must be a positive integer, not '$passes'"
}

# The router writes its database after each pass but the last
# (drt_iterN.odb in snapshots/), so that a run stopped for time still leaves
# its last whole pass to finish from. While the database holds wires, a
# pass that would rip up every net routes only the nets without wires
# (the new buffers' and their neighbours'); the other passes repair markers.
file mkdir $::env(RESULTS_DIR)/snapshots
set_debug_level DRT snapshot 1
detailed_route_debug -snapshot_dir $::env(RESULTS_DIR)/snapshots
detailed_route \
  -output_drc $::env(REPORTS_DIR)/5_2_reroute_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/reroute_maze.log \
  -droute_end_iter [expr {$passes - 1}] \
  -verbose 1

check_antennas -report_file $::env(REPORTS_DIR)/reroute_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
