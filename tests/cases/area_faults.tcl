# ============================================================================
# area_faults.tcl
# Placed level with faults the area checks must report
# ============================================================================

set db     [ord::get_db]
set block  [ord::get_db_block]
set die    [$block getDieArea]

# ----------------------------------------------------------------------------
# SLVT swaps
# ----------------------------------------------------------------------------

# every second RVT or LVT logic cell swapped for its SLVT twin
set swapped 0
set parity  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} continue
  if {[incr parity] % 2} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "case: $swapped cells swapped to SLVT"

# ----------------------------------------------------------------------------
# Added cells
# ----------------------------------------------------------------------------

# 3,000 um2 of RVT buffers in the middle of the die, in the top logic
# region at the top level
set buffer [$db findMaster BUFx24_ASAP7_75t_R]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set added    0
set area     0.0
while {$area < 3000.0} {
  set inst [odb::dbInst_create $block $buffer "fault_buffer_$added"]
  $inst setLocation $centre_x $centre_y
  $inst setPlacementStatus PLACED
  set area [expr {$area + [ord::dbu_to_microns [$buffer getWidth]] * [ord::dbu_to_microns [$buffer getHeight]]}]
  incr added
}
puts [format "case: %d buffers of %.1f um2 added" $added $area]

# ----------------------------------------------------------------------------
# Bypassed clock gates
# ----------------------------------------------------------------------------

# every second clock gate bypassed: its loads moved to its clock input
set gates [lsort [lmap inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  $inst getName
}]]
set bypassed 0
foreach {kept name} $gates {
  if {$name eq ""} break
  set gate [$block findInst $name]
  set clock  [[$gate findITerm CLK] getNet]
  set output [[$gate findITerm GCLK] getNet]
  if {$clock eq "NULL" || $output eq "NULL"} continue
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $gate} continue
    $iterm disconnect
    $iterm connect $clock
  }
  incr bypassed
}
puts "case: $bypassed of [llength $gates] clock gates bypassed"

# the first gate kept disconnected from its loads
set gate [$block findInst [lindex $gates 0]]
if {$gate ne "NULL"} {
  [$gate findITerm GCLK] disconnect
  puts "case: [$gate getName] output disconnected"
}

# ----------------------------------------------------------------------------
# Wide channel
# ----------------------------------------------------------------------------

# tile 7 moved towards the top logic, opening 12 um between tiles 6 and 7
set tile_6 [$block findInst u_tile_06]
set tile_7 [$block findInst u_tile_07]
if {$tile_6 ne "NULL" && $tile_7 ne "NULL"} {
  set x [expr {[[$tile_6 getBBox] xMax] + [ord::microns_to_dbu 12.0]}]
  set status [$tile_7 getPlacementStatus]
  $tile_7 setPlacementStatus PLACED
  $tile_7 setLocation $x [[$tile_7 getBBox] yMin]
  $tile_7 setPlacementStatus $status
  puts "case: u_tile_07 moved to x = [ord::dbu_to_microns $x] um"
}
