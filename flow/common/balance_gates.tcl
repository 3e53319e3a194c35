# ============================================================================
# balance_gates.tcl
# Delay early clock gates to the latest branch
# ============================================================================

# The tree builder balances the clock gates' outputs but not the subtrees
# below them, whose depth follows their spread. The branches' mean
# latencies in the tile lay 32 ps apart at SS, and the scan and port paths
# between them needed hold buffers. Each gate whose registers are early
# gets delay buffers in front of its clock pin, until the mean latency of
# its registers is within a step of the latest branch's.

# Gates left early on purpose, for useful skew, are named by pattern.
set ::early_gates [expr {[info exists ::env(CLOCK_EARLY_GATES)] ? $::env(CLOCK_EARLY_GATES) : {}}]
proc is_early {gate} {
  foreach pattern $::early_gates {
    if {[string match $pattern $gate]} { return 1 }
  }
  return 0
}

set balance_cell  BUFx4_ASAP7_75t_L
set balance_step  25e-12
set balance_limit 8

# clock gate, or the root for a register without one
proc gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return root }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [$inst getName] }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return root }
    set net NULL
    foreach other [$inst getITerms] {
      if {[$other isInputSignal]} { set net [$other getNet] }
    }
  }
  return root
}

# latest rising-edge clock arrival at a register, at the slow corner
proc rise_latency {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set arrival [[$paths next] arrival]
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
  }
  $paths finish
  return $latest
}

proc gate_latencies {} {
  sta::worst_slack_cmd max
  set sums   {}
  set counts {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    set latency [rise_latency $pin]
    if {$latency eq ""} continue
    set gate [gate_of $iterm]
    dict incr counts $gate
    if {![dict exists $sums $gate]} { dict set sums $gate 0.0 }
    dict set sums $gate [expr {[dict get $sums $gate] + $latency}]
  }
  set means {}
  dict for {gate sum} $sums {
    dict set means $gate [expr {$sum / [dict get $counts $gate]}]
    if {[info exists ::env(BALANCE_DEBUG)]} {
      puts [format "  %-45s %7.1f ps %5d registers" $gate [expr {$sum / [dict get $counts $gate] * 1e12}] [dict get $counts $gate]]
    }
  }
  return $means
}

set ::balance_count 0
set added_to {}
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set means [gate_latencies]

  # The target stays that of the first round, so that a gate which
  # overshoots does not pull the others after it. The delay of one buffer
  # is learnt from the gates that got buffers in the round before.
  set balanced [dict filter $means script {gate mean} { expr {![is_early $gate]} }]
  if {$round == 0} {
    set target [tcl::mathfunc::max {*}[dict values $balanced]]
  } elseif {[dict size $added_to]} {
    set gained 0.0
    set count  0
    dict for {gate entry} $added_to {
      lassign $entry mean buffers
      set gained [expr {$gained + [dict get $means $gate] - $mean}]
      incr count $buffers
    }
    if {$gained > 0} { set balance_step [expr {$gained / $count}] }
  }

  set added_to {}
  dict for {gate mean} $means {
    if {$gate eq "root" || [is_early $gate]} continue
    set count [expr {min($balance_limit, int(($target - $mean) / $balance_step))}]
    if {$count < 1} continue
    set clock_pin [get_pins $gate/CLK]
    for {set k 0} {$k < $count} {incr k} {
      incr ::balance_count
      insert_buffer -buffer_cell $balance_cell -load_pins $clock_pin \
        -buffer_name gate_delay_$::balance_count -net_name gate_delay_net_$::balance_count
    }
    dict set added_to $gate [list $mean $count]
  }
  set spread [expr {([tcl::mathfunc::max {*}[dict values $balanced]] - [tcl::mathfunc::min {*}[dict values $balanced]]) * 1e12}]
  puts [format "balance_gates: round %d, target %.1f ps, spread %.1f ps, step %.1f ps, %d gates delayed" \
    $round [expr {$target * 1e12}] $spread [expr {$balance_step * 1e12}] [dict size $added_to]]
  if {![dict size $added_to]} break
}

estimate_parasitics -placement
set means    [gate_latencies]
set balanced [dict filter $means script {gate mean} { expr {![is_early $gate]} }]
set latest   [tcl::mathfunc::max {*}[dict values $balanced]]
set spread   [expr {($latest - [tcl::mathfunc::min {*}[dict values $balanced]]) * 1e12}]
puts [format "balance_gates: %d buffers, branch means within %.1f ps" $::balance_count $spread]
dict for {gate mean} $means {
  if {[is_early $gate]} {
    puts [format "balance_gates: %s left %.1f ps early" $gate [expr {($latest - $mean) * 1e12}]]
  }
}
