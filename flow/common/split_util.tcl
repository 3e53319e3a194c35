# ============================================================================
# split_util.tcl
# Splitting a net for slew: its farther loads behind a buffer
# ============================================================================

# iterm_pin iterm: the timing pin of an instance pin. Database names hold
# bus brackets escaped already (u_convert.queue0\[128\]$_DFF_P_) or not,
# and get_pins wants them escaped.
proc iterm_pin {iterm} {
  set inst [[$iterm getInst] getName]
  set mterm [[$iterm getMTerm] getName]
  foreach name [list $inst [string map {[ \\[ ] \\]} $inst]] {
    set pin [get_pins -quiet $name/$mterm]
    if {[llength $pin] == 1} { return $pin }
  }
  error "split: no timing pin for $inst/$mterm"
}

# split_far_loads dbnet tag: the half of the net's loads farther from its
# driver (by the distance of their pins) gets a buffer of the driver's own
# cell (a BUFx10 if the driver is no buffer) at their centre, named
# slew_split_<tag> on net slew_split_net_<tag> (insert_buffer may append a
# number to either). Returns the buffer's output net (odb), or an empty
# string with the reason printed if the net has no driver or fewer than
# four loads. The caller legalizes the new cell.
proc split_far_loads {dbnet tag} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set driver ""
  set loads {}
  foreach iterm [$dbnet getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] < 4} {
    puts "split: net [$dbnet getName] has no driver or under 4 loads; not split"
    return ""
  }
  set cell [[[$driver getInst] getMaster] getName]
  if {![regexp {^BUF} $cell]} { set cell BUFx10_ASAP7_75t_SL }
  lassign [$driver getAvgXY] ok dx dy
  set ranked {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok x y
    lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
  }
  set ranked [lsort -real -index 0 $ranked]
  set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
  set pins {}
  set sx 0.0
  set sy 0.0
  foreach entry $far {
    lassign $entry dist iterm x y
    lappend pins [iterm_pin $iterm]
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / [llength $far] / $dbu}]
  set cy [expr {$sy / [llength $far] / $dbu}]
  insert_buffer -buffer_cell $cell -load_pins $pins -location [list $cx $cy] \
    -buffer_name slew_split_$tag -net_name slew_split_net_$tag
  set new_net [[lindex $far 0 1] getNet]
  puts [format "split: net %s (%d loads): %d far loads behind %s at (%.1f, %.1f) um, net %s" \
    [$dbnet getName] [llength $loads] [llength $far] $cell $cx $cy [$new_net getName]]
  return $new_net
}

# legalize_new_cells before: cells named in the dict before keep their
# place (LOCKED during detailed_placement), new ones are legalized.
proc legalize_new_cells {before} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  check_placement -verbose
}
