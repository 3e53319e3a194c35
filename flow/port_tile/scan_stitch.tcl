# ============================================================================
# scan_stitch.tcl
# Port tile scan chains, stitched by location
# ============================================================================

# Two chains on clk_net. Both start and end at the scan pins in the middle
# of the inner edge. Chain 0 takes the clock branches whose centres lie in
# the southern half and chain 1 the northern ones, each branch in bands that
# step away from the middle.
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

# The two halves are split by the height of each clock branch's centre, so
# that a branch stays in one chain.
set members {}
set heights {}
foreach flop $flops {
  set net [[[$flop findITerm CLK] getNet] getName]
  dict lappend members $net $flop
  dict lappend heights $net [lindex [$flop getLocation] 1]
}
set centres [lmap {net ys} $heights {
  list [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $net
}]

set chains {{} {}}
set count 0
foreach entry [lsort -integer -index 0 $centres] {
  set net   [lindex $entry 1]
  set chain [expr {$count < $half ? 0 : 1}]
  lset chains $chain [concat [lindex $chains $chain] [dict get $members $net]]
  incr count [llength [dict get $members $net]]
}

foreach chain {0 1} flops_of_chain $chains {
  set order  [keep_off_end [by_clock_branch $flops_of_chain $middle $band] $crossing]
  set source [net_of [$block findBTerm "scan_in\[$chain\]"] "scan_in\[$chain\]"]
  stitch $source $order [$block findBTerm "scan_out\[$chain\]"]
  utl::info FLW 862 "scan chain $chain: [llength $order] flops on clk_net"
}

source flow/common/check_constraints.tcl
