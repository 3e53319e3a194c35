# ============================================================================
# connect_supply.tcl
# Supply pins of late cells joined on the routed database
# ============================================================================

# Runs after the tree (from flow/ctn_node/post_cts.tcl) and on the routed
# database ahead of the fillers. The clock hooks create the trunk, branch
# and pad buffers by odb after the power grid's global connection, and mark
# them do-not-touch, which global_connect skips: their supply pins were on
# no net (whole sign-off run signoff-node-1: 130 pins). Their rails abut
# the rows' rails, so only the database's connections change, and no wire.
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
# global_connect skips cells marked do-not-touch (ODB-0383), and the trunk
# cells are marked so: the mark is lifted for the connection only.
proc connect_all {block} {
  set marked {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend marked $inst
      $inst setDoNotTouch 0
    }
  }
  global_connect
  foreach inst $marked { $inst setDoNotTouch 1 }
}
set before [open_supply_pins $block]
connect_all $block
puts "connect_supply: $before supply pins on no net before, [open_supply_pins $block] after"
