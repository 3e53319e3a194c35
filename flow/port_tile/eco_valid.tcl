# ============================================================================
# eco_valid.tcl
# The tile's own edit in the ECO stage (ECO_PRE_REPAIR_TCL): hold delay on
# child_flit_valid moves off the ingress clock-gate enables
# ============================================================================

# Why: child_flit_valid drives the ingress clock-gate enables (ENA of
# u_ingress.g_entry[*].u_gate.u_icg, through one AND2), whose gates sit
# early in the tree on purpose, and the registers of the ingress header.
# The tree stage's hold repair put its buffer (BUFx2 RVT, 67 ps at SS)
# between the port and the input buffer, ahead of the fan-out, so the clock
# gates' setup paths carry the delay that only the registers' hold needs:
# on tile-11 the worst enable path was 180 ps of data, 67 ps of it that
# buffer, with +60.1 ps of setup at SS against the old budget of 384 ps and
# -36.3 ps against 480 ps (a scratch session on signoff-tile-6's extraction).
#
# Every hold buffer between the port and the first cell that fans out is
# taken out here, and the loads that then miss hold get a tapped chain of
# RVT buffers of their own: each step takes the loads that still miss hold
# (under ECO_VALID_HOLD_MARGIN ps, default 5) and have setup in hand (over
# ECO_VALID_SETUP_ROOM ps, default 40) behind one more buffer, so that each
# load leaves the chain where its hold is met and the clock-gate enables
# stay on the port's own net. The repairs of flow/common/eco.tcl had been
# left to do it (tile-12's first start): its hold repair estimated the new
# nets by wire-load models (EST-0027) and added nothing, leaving -13.5 ps
# on u_ingress.header_valid against the new budget. The port's net is
# routed again, and the chain's nets with the other new cells'.

set block [ord::get_db_block]
set bterm [$block findBTerm child_flit_valid]
if {$bterm eq "NULL"} { error "eco_valid: no port child_flit_valid" }

set removed {}
set net [$bterm getNet]
for {set step 0} {$step < 16} {incr step} {
  set loads [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]
  if {[llength $loads] != 1} break
  set inst [[lindex $loads 0] getInst]
  set master [[$inst getMaster] getName]
  if {![string match hold* [$inst getName]] || ![string match BUF* $master]} break
  lappend removed [$inst getName]
  set next ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set next [$iterm getNet] }
  }
  if {$next eq "" || $next eq "NULL"} break
  set net $next
}

if {[llength $removed] == 0} {
  # The list must not be empty: remove_buffers without names strips every
  # buffer of the block.
  puts "eco_valid: no hold buffer between child_flit_valid and its fan-out"
} else {
  puts "eco_valid: hold buffers taken out of child_flit_valid's trunk: [join $removed {, }]"
  remove_buffers {*}$removed
  foreach name $removed {
    if {[$block findInst $name] ne "NULL"} { error "eco_valid: $name is still in the block" }
  }
  lappend ::eco_reroute_nets [[$bterm getNet] getName]
}

# The net that fans out: past the input buffer, which stays
set net [$bterm getNet]
set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
if {[llength $loads] == 1} {
  set inst [[lindex $loads 0] getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
}

set hold_margin [expr {[info exists ::env(ECO_VALID_HOLD_MARGIN)] ? $::env(ECO_VALID_HOLD_MARGIN) : 5}]
set setup_room  [expr {[info exists ::env(ECO_VALID_SETUP_ROOM)] ? $::env(ECO_VALID_SETUP_ROOM) : 40}]
# pin slacks in the SDC's units (ps), worst over the corners
proc eco_valid_slack {iterm kind} {
  set pin [get_pins [$iterm getName]]
  set slack [get_property $pin [expr {$kind eq "hold" ? "slack_min" : "slack_max"}]]
  return [expr {$slack eq "" ? 1e30 : $slack}]
}
set chain 0
for {set step 0} {$step < 12} {incr step} {
  set delayed {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set hold [eco_valid_slack $iterm hold]
    set setup [eco_valid_slack $iterm setup]
    puts [format "eco_valid: step %d, %s hold %.1f ps, setup %.1f ps" $step [$iterm getName] $hold $setup]
    if {$hold < $hold_margin && $setup > $setup_room} { lappend delayed [$iterm getName] }
  }
  if {[llength $delayed] == 0} break
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $delayed] \
    -buffer_name valid_hold -net_name valid_hold]
  incr chain
  set buffer [[ord::get_db_block] findInst [get_full_name $buffer]]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
}
puts "eco_valid: $chain buffers in the chain for child_flit_valid's loads"
foreach kind {max min} {
  foreach path [find_timing_paths -from [get_ports child_flit_valid] -path_delay $kind \
                  -group_path_count 100 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    puts [format "eco_valid: %s %s slack %.1f ps" [get_full_name [get_property $path endpoint]] \
      [expr {$kind eq "min" ? "hold" : "setup"}] $slack]
    if {$slack < 0} { error "eco_valid: a path from child_flit_valid still misses after $chain buffers" }
  }
}
