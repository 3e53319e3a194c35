# ============================================================================
# grt_slew_probe.tcl
# Load slew of the top's multi-load nets on the global route's estimate
# ============================================================================
# A probe outside the flow and CI. It lists the nets that
# flow/ctn_node/grt_split.tcl would consider (signal nets with 8 loads or
# more, no clock net) by their worst load slew on the global route's
# parasitics, where a given net stands in that order, how many stand over
# a few thresholds, and the nets with 64 loads or more. Run on a global-
# routed top (node-34, 466579a):
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/ctn_node/config.mk NUM_CORES=1 \
#     DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*' \
#     run RUN_SCRIPT=flow/ctn_node/grt_slew_probe.tcl RUN_LOG_NAME_STEM=grt_slew
# GRT_PROBE_NET names the net to find (net20566 by default).
source $::env(SCRIPTS_DIR)/load.tcl
set probe_net [expr {[info exists ::env(GRT_PROBE_NET)] ? $::env(GRT_PROBE_NET) : "net20566"}]
load_design 5_1_grt.odb 4_cts.sdc
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source flow/common/split_util.tcl
# grt_split.tcl's measure, without sourcing that hook, which splits
proc probe_load_slew {dbnet} {
  set worst 0.0
  foreach iterm [$dbnet getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set worst [expr {max($worst, [get_property [iterm_pin $iterm] slew_max])}]
  }
  return $worst
}
estimate_parasitics -global_routing
set block [ord::get_db_block]
set rows {}
foreach dbnet [$block getNets] {
  if {[$dbnet isSpecial] || [$dbnet getSigType] ne "SIGNAL"} { continue }
  set loads 0; set driven 0; set clocked 0
  foreach iterm [$dbnet getITerms] {
    if {[$iterm isOutputSignal]} { set driven 1 } elseif {[$iterm isInputSignal]} {
      incr loads
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clocked 1 }
    }
  }
  if {!$driven || $clocked || $loads < 8} { continue }
  set worst [probe_load_slew $dbnet]
  lappend rows [list [$dbnet getName] $worst $loads]
}
set rows [lsort -real -decreasing -index 1 $rows]
foreach r [lrange $rows 0 24] { puts [format "grt_slew: %-20s %6.1f ps %4d loads" {*}$r] }
set found 0
foreach r $rows {
  if {[lindex $r 0] eq $probe_net} {
    set found 1
    puts [format "grt_slew: %s %.1f ps, %d loads, %d nets above it" $probe_net [lindex $r 1] [lindex $r 2] [lsearch -exact $rows $r]]
  }
}
if {!$found} { error "grt_slew: $probe_net is not among the nets with 8 loads or more" }
foreach t {200 210 220 230 240} { set k 0; foreach r $rows { if {[lindex $r 1] >= $t} { incr k } }; puts "grt_slew: $k nets at $t ps or more" }
foreach r $rows { if {[lindex $r 2] >= 64} { puts [format "grt_slew: big %-20s %6.1f ps %4d loads" {*}$r] } }
