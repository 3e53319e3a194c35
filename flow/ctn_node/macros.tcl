# ============================================================================
# macros.tcl
# Node macro placement: port tiles and SRAMs
# ============================================================================

set db     [ord::get_db]
set block  [ord::get_db_block]
set die    [$block getDieArea]
set width  [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

# Instances of a master whose names match, each under the part in brackets
proc macros_of {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![regexp $pattern [$inst getName] -> key]} continue
    if {[string is digit $key]} { scan $key %d key }
    dict set found $key $inst
  }
  return $found
}

# A position rounded down to the placement sites
proc on_sites {x} {
  set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  return [ord::dbu_to_microns [expr {[ord::microns_to_dbu $x] / $site * $site}]]
}

proc put {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# ----------------------------------------------------------------------------
# Port tiles
# ----------------------------------------------------------------------------

# Tiles 0 to 7 stand west of the top logic and 8 to 15 east, each with its
# inner edge towards it: R0 and MX in the west, MY and R180 in the east, the
# even tiles facing north. Positions lie on a 0.432 um grid, where site and
# M5 tracks meet, so that every copy keeps its pins on the top's tracks.
set tile_master [$db findMaster port_tile]
set tile_width  [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set tiles       [macros_of port_tile {u_tile_(\d+)$}]
if {[dict size $tiles] != 16} {
  utl::error FLW 872 "[dict size $tiles] port tiles, not 16"
}

set margin   2.160
set channel  6.264
set pitch    [expr {$tile_width + $channel}]
set region_x [expr {$margin + 8 * $pitch}]
set region_w [expr {$width - 2 * $margin - 16 * $tile_width - 16 * $channel}]

dict for {index inst} $tiles {
  if {$index < 8} {
    set x [expr {$margin + $index * $pitch}]
    set orient [expr {$index % 2 ? "MX" : "R0"}]
  } else {
    set x [expr {$region_x + $region_w + $channel + ($index - 8) * $pitch}]
    set orient [expr {$index % 2 ? "R180" : "MY"}]
  }
  put $inst $x $margin $orient
}
utl::info FLW 873 [format "top logic region %.3f um wide from x = %.3f" $region_w $region_x]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The 1R1W macros have every signal pin on their west edge. They stand
# upright in pairs, the western one mirrored (MY), so that both pin edges
# face a 10 um channel that holds their hold buffers. Two rows fill the
# southern half of the top logic region: partial-sum banks 0 to 3 west of
# the centre, 4 to 7 east, and the arrival SRAM in the centre of the lower
# row with its pin edge towards the western pair.
set bank_master [$db findMaster fakeregfile_64x64]
set bank_width  [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set pair_step   18.360
set banks       [macros_of fakeregfile_64x64 {u_psum_(\d)[./]u_macro$}]
set arrival     [dict get [macros_of fakeregfile_64x64 {u_(arrival)[./]u_macro$}] arrival]

set lower_y  $margin
set upper_y  [expr {$margin + 32.400}]
set west_x   [expr {$region_x + 1.080}]
set east_x   [on_sites [expr {$region_x + $region_w - 1.080 - $pair_step - $bank_width}]]
set centre_x [on_sites [expr {$region_x + ($region_w - $bank_width) / 2}]]

foreach {bank x y} [list 0 $west_x $lower_y 2 $west_x $upper_y \
                         4 $east_x $lower_y 6 $east_x $upper_y] {
  put [dict get $banks $bank]            $x                           $y MY
  put [dict get $banks [expr {$bank + 1}]] [expr {$x + $pair_step}]   $y R0
}
put $arrival $centre_x $lower_y R0

# The context and release-map macros (pins on their west edge too) face each
# other across a 10 um channel in the centre, above the upper row, beside
# the sweep and release logic.
set small_master [$db findMaster fakeram7_64x28]
set small_width  [ord::dbu_to_microns [$small_master getWidth]]
set small_y      [expr {ceil(($upper_y + $bank_height + 2.0) / 2.160) * 2.160}]
set centre       [expr {$region_x + $region_w / 2}]
set context      [dict get [macros_of fakeram7_64x28 {u_(ctx)[./]u_macro$}] ctx]
set release_map  [dict get [macros_of fakeram7_64x28 {u_(relmap)[./]u_macro$}] relmap]

put $context     [on_sites [expr {$centre - 5.0 - $small_width}]] $small_y MY
put $release_map [on_sites [expr {$centre + 5.0 + 0.054}]]        $small_y R0
