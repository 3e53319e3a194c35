# ============================================================================
# repin.tcl
# The child link pin plan again on a top whose tree is built
# ============================================================================

# Why: the child pin plan changed after node-24's placement (pin-1, flow/
# ctn_node/child_pins.tcl: each child die pin on an M5 track clear of the
# supply straps). The pins move by 2 um at most and every port buffer stays
# where it is, so the plan is put on the tree stage's database of an
# earlier run (4_cts.odb of this variant, copied in by make repin-ctn_node)
# and the global and detailed route start from there, rather than a new
# placement and tree (about 80 minutes, and a new tree and hold repair).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source flow/ctn_node/child_pins.tcl

set block [ord::get_db_block]
proc pin_places {block} {
  set places {}
  foreach bterm [$block getBTerms] {
    if {![string match child* [$bterm getName]]} continue
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set places [$bterm getName] $boxes
  }
  return $places
}
set before [pin_places $block]
place_child_pins 0.240
set after [pin_places $block]

if {[dict size $before] != [dict size $after]} {
  error "repin: [dict size $before] child ports before, [dict size $after] after"
}
set changed 0
dict for {name boxes} $after {
  if {[llength $boxes] != 1} { error "repin: port $name has [llength $boxes] pin shapes" }
  if {$boxes ne [dict get $before $name]} { incr changed }
}
puts "repin: $changed of [dict size $after] child ports changed their pin"
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
