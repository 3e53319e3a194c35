# ============================================================================
# pins.tcl
# Port tile pin plan on its facing, outer and inner edges
# ============================================================================

source flow/common/pin_util.tcl

set die    [[ord::get_db_block] getDieArea]
set width  [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set length 0.240
set corner 1.0

# ----------------------------------------------------------------------------
# Facing edge (north): child link and release link
# ----------------------------------------------------------------------------

set facing [concat [port_bits child_flit_valid] [port_bits child_flit_data] \
                   [port_bits child_flit_credit] [port_bits child_rel_valid] \
                   [port_bits child_rel_data]]
set tracks [free_tracks M5 x $corner [expr {$width - $corner}]]

foreach name $facing x [spread $tracks [llength $facing]] {
  edge_pin $name M5 north $x $length
}

# ----------------------------------------------------------------------------
# Chained buses: outer (west) pin at y, inner (east) pin at H - y
# ----------------------------------------------------------------------------

# The band in the middle of the inner edge is kept for the strip ports, and
# it is its own mirror image, so the outer edge leaves it empty too.
set band 2.4

set control {}
foreach name {vec_in_early vec_in_valid vec_in_group vec_in_op vec_in_pgroup
              vec_in_has vec_in_fmt vec_in_bp vec_in_mask vec_in_flags
              vec_in_carry rel_out_early rel_out_valid note_out_valid
              note_out_group} {
  lappend control {*}[port_bits $name]
}
set vec_data  [port_bits vec_in_data]
set rel_data  [port_bits rel_out_data]
set half_vec  [expr {[llength $vec_data] / 2}]
set half_rel  [expr {[llength $rel_data] / 2}]
set half_ctrl [expr {[llength $control] / 2}]

set lower [concat [interleave [lrange $vec_data 0 $half_vec-1] [lrange $rel_data 0 $half_rel-1]] \
                  [lrange $control 0 $half_ctrl-1]]
set upper [concat [lrange $control $half_ctrl end] \
                  [interleave [lrange $vec_data $half_vec end] [lrange $rel_data $half_rel end]]]

set middle [expr {$height / 2.0}]
set lower_tracks [free_tracks M4 y $corner [expr {$middle - $band}]]
set upper_tracks [free_tracks M4 y [expr {$middle + $band}] [expr {$height - $corner}]]
set all_tracks   [lmap y [layer_tracks M4 y] { ord::microns_to_dbu $y }]

set partner {vec_in_ vec_out_ rel_out_ rel_in_ note_out_ note_in_}
foreach {names tracks} [list $lower $lower_tracks $upper $upper_tracks] {
  foreach name $names y [spread $tracks [llength $names]] {
    set mirror [expr {[ord::microns_to_dbu $height] - [ord::microns_to_dbu $y]}]
    if {[lsearch -integer $all_tracks $mirror] < 0} {
      utl::error FLW 803 "$name: its mirror image is off the M4 tracks"
    }
    set mirror [ord::dbu_to_microns $mirror]
    edge_pin $name M4 west $y $length
    edge_pin [string map $partner $name] M4 east $mirror $length
  }
}

# ----------------------------------------------------------------------------
# Strip ports: middle of the inner (east) edge
# ----------------------------------------------------------------------------

set strip {}
foreach name {sweep_early sweep_valid sweep_group sweep_op sweep_pgroup
              tile_index rst_in_n clk_net scan_en scan_in scan_out
              req_valid req_group req_old_valid req_old_group req_blocked req_dup} {
  lappend strip {*}[port_bits $name]
}
set tracks [free_tracks M4 y [expr {$middle - $band + 0.1}] [expr {$middle + $band - 0.1}]]

foreach name $strip y [spread $tracks [llength $strip]] {
  edge_pin $name M4 east $y $length
}
