# ============================================================================
# connect_supply.tcl
# Supply pins of late cells joined on the routed database
# ============================================================================

# Runs ahead of the fillers. The clock hooks create the trunk, branch and
# pad buffers by odb after the power grid's global connection, and until
# flow/ctn_node/post_cts.tcl joined them, their supply pins were on no net
# (whole sign-off run signoff-node-1: 130 pins). Their rails abut the rows'
# rails, so only the database's connections change, and no wire.
set block [ord::get_db_block]
proc open_supply_pins {block} {
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} { incr open }
    }
  }
  return $open
}
set before [open_supply_pins $block]
global_connect
puts "connect_supply: $before supply pins on no net before, [open_supply_pins $block] after"
