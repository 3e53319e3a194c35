# ============================================================================
# scan_stitch.tcl
# Port tile scan chains, stitched by location
# ============================================================================

# Two chains on clk_net. Both start and end at the scan pins in the middle
# of the inner edge: chain 0 runs through the southern half of the flops and
# chain 1 through the northern half, in bands that step away from the middle.
source flow/common/scan_util.tcl

set block [ord::get_db_block]
set flops [scan_flops clk_net]
if {![llength $flops]} { utl::error FLW 861 "no scan flops on clk_net" }

set clock_of {}
foreach flop $flops { dict set clock_of [$flop getName] clk_net }
set crossing [crossing_flops $flops $clock_of]

set by_height [lsort -integer -index 0 [lmap flop $flops {
  list [lindex [$flop getLocation] 1] $flop
}]]
set half   [expr {[llength $by_height] / 2}]
set middle [lindex $by_height $half 0]
set band   [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

set chains [list \
  [lmap entry [lrange $by_height 0 $half-1] { lindex $entry 1 }] \
  [lmap entry [lrange $by_height $half end] { lindex $entry 1 }]]

foreach chain {0 1} flops_of_chain $chains {
  set order  [keep_off_end [serpentine $flops_of_chain $middle $band] $crossing]
  set source [net_of [$block findBTerm "scan_in\[$chain\]"] "scan_in\[$chain\]"]
  stitch $source $order [$block findBTerm "scan_out\[$chain\]"]
  utl::info FLW 862 "scan chain $chain: [llength $order] flops on clk_net"
}

source flow/common/check_constraints.tcl
