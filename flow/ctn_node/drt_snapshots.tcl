# ============================================================================
# drt_snapshots.tcl
# The detailed router writes its database after each pass
# ============================================================================

# Sourced ahead of the top's detailed route (PRE_DETAIL_ROUTE_TCL). The
# router writes drt_iterN.odb into snapshots/ after each pass but the last,
# so that a route stopped for time leaves its last whole pass, from which
# `make reroute-finish-ctn_node REROUTE_SNAPSHOT=N` goes on with the
# fillers, the final report and the GDS. A further router run on a routed
# top database stops on pins without an access point (DRT-1231, node24x),
# so the passes are taken in one run rather than in a continuation.
file mkdir $::env(RESULTS_DIR)/snapshots
set_debug_level DRT snapshot 1
detailed_route_debug -snapshot_dir $::env(RESULTS_DIR)/snapshots
