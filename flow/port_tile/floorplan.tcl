# ============================================================================
# floorplan.tcl
# Port tile floorplan hook: constraint check and scan flops
# ============================================================================

source flow/common/check_constraints.tcl
source flow/common/scan_swap.tcl
