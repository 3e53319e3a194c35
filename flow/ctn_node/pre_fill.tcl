# ============================================================================
# pre_fill.tcl
# The top's stage on the routed database, ahead of the fillers
# ============================================================================

# Supply pins of the clock hooks' cells first, then the ECO stage with
# threshold-voltage moves only (see the top's configuration).
source flow/ctn_node/connect_supply.tcl
source flow/common/eco.tcl
