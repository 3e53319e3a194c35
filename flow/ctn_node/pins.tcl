# ============================================================================
# pins.tcl
# Node pin plan: child links over their tiles, the rest north
# ============================================================================

source flow/common/pin_util.tcl

set block  [ord::get_db_block]
set die    [$block getDieArea]
set width  [ord::dbu_to_microns [$die xMax]]
set length 0.240

# ----------------------------------------------------------------------------
# Child links: die edge straight above or below the tile's own pin
# ----------------------------------------------------------------------------

source flow/ctn_node/child_pins.tcl
place_child_pins $length

# ----------------------------------------------------------------------------
# North edge above the top logic and its channels
# ----------------------------------------------------------------------------

# The parent flit link takes M5 and everything else M7, so that both layers
# keep a free track between pins.
set tiles [lsort -real -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "port_tile"} continue
  list [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]
}]]
set west [expr {[lindex $tiles 7 1] + 0.5}]
set east [expr {[lindex $tiles 8 0] - 0.5}]

set flit_link [concat [port_bits parent_flit_valid] [port_bits parent_flit_data] \
                      [port_bits parent_flit_credit]]
foreach name $flit_link x [spread [free_tracks M5 x $west $east] [llength $flit_link]] {
  edge_pin $name M5 north $x $length
}

set others {}
foreach name {apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata apb_prdata
              apb_pready apb_pslverr apb_irq apb_presetn pclk
              clk_net rst_net_n scan_en scan_in scan_out
              parent_rel_credit parent_rel_valid parent_rel_data} {
  lappend others {*}[port_bits $name]
}
foreach name $others x [spread [free_tracks M7 x $west $east] [llength $others]] {
  edge_pin $name M7 north $x $length
}
