# ============================================================================
# floorplan_faults.tcl
# Placed tile with faults the floorplan check must report
# ============================================================================

# one child link pin moved to the outer edge
set block  [ord::get_db_block]
set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
place_pin -pin_name {child_flit_data[7]} -layer M4 \
  -location [list 0.12 [expr {$height / 2.0}]] -pin_size {0.24 0.024}

# one scan flop taken out of its chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

# signal routing allowed above the tile's top layer
set ::env(MAX_ROUTING_LAYER) M6
