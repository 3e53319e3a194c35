# ============================================================================
# presplit.tcl
# Named nets split for slew on the global-routed top, ahead of a detailed
# route from the start
# ============================================================================

# Why: one net of node-24 (net20097, 34 AOI21 inputs from one SLVT BUFx10)
# is over Liberty's 320 ps on its loads once routed: 9 pins at FF (327.6 ps)
# on node-24 and node-24e, 13 at SS (341.4 ps) and 19 at FF (377.8 ps) on
# node-24m (signoff-node24e, signoff-node24m). The global route's estimate
# reads it at 272.0 ps at most (a scratch session on node-24's
# 5_1_grt.odb), 191 other pins stand above 280 ps there, so a rule on the
# estimate cannot find it; the ECO stage's threshold-voltage swap finds the
# driver SLVT already, and a BUFx16f there still leaves five pins over. The
# nets named in PRESPLIT_NETS (from sign-off's slew report on the same
# placement) are split here (flow/common/split_util.tcl), the new buffers
# legalized, their nets routed by the global router incrementally, and the
# database written as this variant's 5_1_grt.odb, from which the detailed
# route starts.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source flow/common/split_util.tcl

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

global_route -start_incremental
set split 0
set pairs {}
# An entry is a net's name, or INSTANCE/PIN for the net on that load pin.
# Net names come from the placement and change with it (node-24's net20097
# is net20120 on node-28, driven by a buffer of another size), while the
# synthesized cells keep their names as long as the synthesis is the same:
# on node-29, routed without the split, the same loads (_53193_/A1 among
# them) had 448.6 ps of slew (signoff-node29).
foreach name $::env(PRESPLIT_NETS) {
  if {[string first / $name] > 0} {
    set cut [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} { error "presplit: PRESPLIT_NETS names $name, whose cell is not in the block" }
    set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "presplit: PRESPLIT_NETS names $name, which is no connected pin" }
    set dbnet [$iterm getNet]
    puts "presplit: $name is on net [$dbnet getName]"
  } else {
    set dbnet [$block findNet $name]
  }
  if {$dbnet eq "NULL"} { error "presplit: PRESPLIT_NETS names $name, which is not in the block" }
  incr split
  set new_net [split_far_loads $dbnet $split]
  if {$new_net eq ""} { error "presplit: net $name could not be split" }
  lappend pairs $dbnet $new_net
}
legalize_new_cells $before
global_route -end_incremental
puts "presplit: $split nets split"

estimate_parasitics -global_routing
foreach {old_net new_net} $pairs {
  foreach dbnet [list $old_net $new_net] {
    set net [$dbnet getName]
    if {[llength [$dbnet getGuides]] == 0} { error "presplit: net $net has no global route" }
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction==input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    puts [format "presplit: net %s, %d guides, worst load slew %.1f ps on the global route" \
      $net [llength [$dbnet getGuides]] $worst]
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
