# ============================================================================
# scan_stitch.tcl
# Node scan chains through the tiles, stitched by location
# ============================================================================

# Chains 0 to 15 run on clk_net: scan_in[k], tile k chain 0, tile k chain 1,
# then segment k of the top's clk_net flops, to scan_out[k]. The segments
# are cut from one pass over the top's clock branches from west to east, so
# that the western tiles get the western segments. Chain 16 holds the pclk flops.
source flow/common/scan_util.tcl

set block [ord::get_db_block]
set band  [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

set net_flops [scan_flops clk_net]
set apb_flops [scan_flops pclk]
set clock_of {}
foreach flop $net_flops { dict set clock_of [$flop getName] clk_net }
foreach flop $apb_flops { dict set clock_of [$flop getName] pclk }
set crossing [crossing_flops [concat $net_flops $apb_flops] $clock_of]
utl::info FLW 898 "[llength $crossing] synchronizer first stages kept off the chain ends"

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 891 "no port $name" }
  return [net_of $bterm $name]
}

proc tile_pin {tile name} {
  set iterm [$tile findITerm $name]
  if {$iterm eq "NULL"} { utl::error FLW 892 "[$tile getName] has no pin $name" }
  return $iterm
}

# ----------------------------------------------------------------------------
# clk_net chains through the tiles
# ----------------------------------------------------------------------------

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "port_tile" && [regexp {u_tile_(\d+)$} [$inst getName] -> index]} {
    dict set tiles [scan $index %d] $inst
  }
}
if {[dict size $tiles] != 16} { utl::error FLW 893 "[dict size $tiles] port tiles, not 16" }

set west_end [lindex [[$block getDieArea] ll] 0]
set order    [by_clock_branch $net_flops $west_end $band x]
set count    [llength $order]
if {$count < 16} { utl::error FLW 894 "$count clk_net flops for 16 segments" }

# A clock branch of synchronizer first stages can fill a whole segment, so
# each cut moves on to the next flop that may end a chain.
set first 0
for {set chain 0} {$chain < 16} {incr chain} {
  set tile [dict get $tiles $chain]
  set last [expr {max($first, ($chain + 1) * $count / 16 - 1)}]
  while {$chain < 15 && $last < $count - 1 && [lindex $order $last] in $crossing} { incr last }
  set segment [keep_off_end [lrange $order $first $last] $crossing]
  set first   [expr {$last + 1}]

  move_sink [tile_pin $tile "scan_in\[0\]"] [port_net "scan_in\[$chain\]"]
  move_sink [tile_pin $tile "scan_in\[1\]"] [net_of [tile_pin $tile "scan_out\[0\]"] "[$tile getName]_scan_0"]
  set source [net_of [tile_pin $tile "scan_out\[1\]"] "[$tile getName]_scan_1"]
  stitch $source $segment [$block findBTerm "scan_out\[$chain\]"]
  utl::info FLW 895 "scan chain $chain: [$tile getName] and [llength $segment] flops on clk_net"
}

# ----------------------------------------------------------------------------
# pclk chain
# ----------------------------------------------------------------------------

if {![llength $apb_flops]} { utl::error FLW 896 "no scan flops on pclk" }
set order [keep_off_end [serpentine $apb_flops $west_end $band x] $crossing]
stitch [port_net "scan_in\[16\]"] $order [$block findBTerm "scan_out\[16\]"]
utl::info FLW 897 "scan chain 16: [llength $order] flops on pclk"

source flow/common/check_constraints.tcl
