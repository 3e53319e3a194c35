# ============================================================================
# post_cts.tcl
# Port budgets from the built tree, then repair
# ============================================================================

# The port budgets count from the mean clock arrival at the registers, which
# is known only once the tree is built, so the constraints are read again
# before setup and hold are repaired.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source flow/common/balance_gates.tcl
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

report_clock_min_period
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
