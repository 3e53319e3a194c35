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

# A tile's child pins are tied to the die pins by nets alone until the port
# buffers go in, so each die pin takes the position of its tile pin, on the
# north edge for a tile facing north and on the south edge otherwise, moved
# to the nearest M5 track clear of the supply straps (free_tracks), at
# least two tracks from the pin before it. Taken straight from the tile
# pin, 292 die pins stood against a VDD or VSS strap of the margins, and
# the router and sign-off left every one as a spacing or short violation
# (node-24n, signoff-node24n).
set wanted {north {} south {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "port_tile"} continue
  set edge [expr {[$inst getOrient] in {R0 MY} ? "north" : "south"}]
  foreach iterm [$inst getITerms] {
    if {![string match child_* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      utl::error FLW 881 "[$inst getName]/[[$iterm getMTerm] getName] is not wired to one port"
    }
    set box [$iterm getBBox]
    set x   [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    dict lappend wanted $edge [list $x [[lindex [$net getBTerms] 0] getName]]
  }
}
set clear [lsort -real [free_tracks M5 x 0 $width]]
set pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M5] getPitch]]
set placed 0
set moved 0
dict for {edge pins} $wanted {
  set last -1e9
  foreach pin [lsort -real -index 0 $pins] {
    lassign $pin x name
    set low [expr {max($x - 2.0, $last + 2 * $pitch - 0.001)}]
    set best ""
    set index [lsearch -bisect -real $clear $low]
    if {$index < 0 || [lindex $clear $index] < $low} { incr index }
    for {} {$index < [llength $clear]} {incr index} {
      set track [lindex $clear $index]
      if {$best eq "" || abs($track - $x) < abs($best - $x)} { set best $track }
      if {$track > $x} break
    }
    if {$best eq "" || abs($best - $x) > 2.0} {
      utl::error FLW 883 "no clear M5 track within 2 um of child pin $name at $x um"
    }
    if {abs($best - $x) > 0.001} { incr moved }
    edge_pin $name M5 $edge $best $length
    set last $best
    incr placed
  }
}
utl::info FLW 884 "$placed child link pins placed, $moved of them moved to a track clear of the straps"
if {$placed != 16 * 579} {
  utl::error FLW 882 "$placed child link pins placed, not [expr {16 * 579}]"
}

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
