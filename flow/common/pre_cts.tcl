# ============================================================================
# pre_cts.tcl
# Clock wire estimate ahead of the tree
# ============================================================================

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 and M5 at about 20, which would oversize the tree.
set_wire_rc -clock -layer M5
