# ============================================================================
# repair_share.tcl
# Share of the failing endpoints that repair works on after placement
# ============================================================================

# Sourced ahead of repair after the clock tree and after global routing.
# With the whole TNS in play, repair after the tree of run node-12 ran 740
# moves in 8 minutes over 1,025 failing endpoints and took the end-point TNS
# only from -148 to -131 ns, while the worst path, a reset-gated request
# capture across the strip, does not yield to sizing. Repair after
# placement keeps TNS_END_PERCENT; from the tree on it is limited to
# REPAIR_TNS_END_PERCENT of the failing endpoints. Hold is repaired in full
# either way.
if {[info exists ::env(REPAIR_TNS_END_PERCENT)] && $::env(REPAIR_TNS_END_PERCENT) ne ""} {
  if {![string is double -strict $::env(REPAIR_TNS_END_PERCENT)]} {
    utl::error FLW 963 "REPAIR_TNS_END_PERCENT is no number: $::env(REPAIR_TNS_END_PERCENT)"
  }
  set ::env(TNS_END_PERCENT) $::env(REPAIR_TNS_END_PERCENT)
  utl::info FLW 964 "repair works on $::env(TNS_END_PERCENT)% of the failing endpoints"
}
