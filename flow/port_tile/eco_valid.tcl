# ============================================================================
# eco_valid.tcl
# The tile's own edit in the ECO stage (ECO_PRE_REPAIR_TCL): hold delay on
# child_flit_valid moves off the ingress clock-gate enables
# ============================================================================

# Why: child_flit_valid drives the ingress clock-gate enables (ENA of
# u_ingress.g_entry[*].u_gate.u_icg, through one AND2), whose gates sit
# early in the tree on purpose, and the registers of the ingress header.
# The tree stage's hold repair put its buffer (BUFx2 RVT, 67 ps at SS)
# between the port and the input buffer, ahead of the fan-out, so the clock
# gates' setup paths carry the delay that only the registers' hold needs:
# on tile-11 the worst enable path was 180 ps of data, 67 ps of it that
# buffer, with +60.1 ps of setup at SS against the old budget of 384 ps and
# -36.3 ps against 480 ps (a scratch session on signoff-tile-6's extraction).
#
# Every hold buffer between the port and the first cell that fans out is
# taken out here; the repairs that follow (flow/common/eco.tcl, with the
# constraints read again) then give hold delay only to the loads that need
# it, on their own branches, since repair_timing -hold buffers the failing
# loads of a net apart from the others. The port's net is routed again.

set block [ord::get_db_block]
set bterm [$block findBTerm child_flit_valid]
if {$bterm eq "NULL"} { error "eco_valid: no port child_flit_valid" }

set removed {}
set net [$bterm getNet]
for {set step 0} {$step < 16} {incr step} {
  set loads [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]
  if {[llength $loads] != 1} break
  set inst [[lindex $loads 0] getInst]
  set master [[$inst getMaster] getName]
  if {![string match hold* [$inst getName]] || ![string match BUF* $master]} break
  lappend removed [$inst getName]
  set next ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set next [$iterm getNet] }
  }
  if {$next eq "" || $next eq "NULL"} break
  set net $next
}

if {[llength $removed] == 0} {
  # The list must not be empty: remove_buffers without names strips every
  # buffer of the block.
  puts "eco_valid: no hold buffer between child_flit_valid and its fan-out"
} else {
  puts "eco_valid: hold buffers taken out of child_flit_valid's trunk: [join $removed {, }]"
  remove_buffers {*}$removed
  foreach name $removed {
    if {[$block findInst $name] ne "NULL"} { error "eco_valid: $name is still in the block" }
  }
  lappend ::eco_reroute_nets [[$bterm getNet] getName]
}
