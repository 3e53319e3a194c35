# ============================================================================
# check_floorplan.tcl
# Hold a placed level to its floorplan and scan targets
# ============================================================================

set level   $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set faults  {}
proc fault {text} { lappend ::faults $text; puts "  FAIL  $text" }
proc pass  {text} { puts "  ok    $text" }

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set database ""
foreach stage {3_place 3_5_place_dp 3_4_place_resized 3_3_place_gp} {
  if {[file exists $results/$stage.odb]} { set database $results/$stage.odb; break }
}
if {$database eq ""} { error "no placed database of $level in $results" }

source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $database
read_sdc $::env(FLOW_SDC)
puts "checking $database"

# A test case may damage the design first.
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set block  [ord::get_db_block]
set die    [$block getDieArea]
set core   [$block getCoreArea]
proc um {dbu} { ord::dbu_to_microns $dbu }

set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "port_tile" && [regexp {u_tile_(\d+)$} [$inst getName] -> index]} {
    dict set tiles [scan $index %d] $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set limits [open signoff/$level.limits.toml]
set text   [read $limits]
close $limits
if {![regexp {\ntop_layer\s*=\s*"(\w+)"} $text -> top_layer] ||
    ![regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $text -> supply_layer]} {
  error "signoff/$level.limits.toml gives no routing layers"
}
set tech      [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  fault "routing reaches $::env(MAX_ROUTING_LAYER), the specification's top layer is $top_layer"
} else {
  pass "signal routing up to $top_layer"
}

set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_layer : $top_layer}]
      if {[$layer getRoutingLevel] > [[$tech findLayer $limit] getRoutingLevel]} {
        lappend high "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > [[$tech findLayer $supply_layer] getRoutingLevel]} {
        lappend high "[$net getName] strap on [$layer getName]"
        break
      }
    }
  }
}
if {[llength $high]} {
  fault "[llength $high] pins or straps above their layer limit, such as [lindex $high 0]"
} else {
  pass "pins within $top_layer, supplies within $supply_layer"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set target 52.0
if {$level eq "port_tile"} {
  set low_x  [$core xMin]
  set high_x [$core xMax]
  set what   "core"
} else {
  set low_x  [[[dict get $tiles 7] getBBox] xMax]
  set high_x [[[dict get $tiles 8] getBBox] xMin]
  set what   "top logic region between tiles 7 and 8"
}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "port_tile"} continue
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$centre < $low_x || $centre > $high_x} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set area [expr {double($high_x - $low_x) * ([$core yMax] - [$core yMin])}]
set utilization [expr {100.0 * $used / $area}]
if {$utilization > $target} {
  fault [format "utilization of the %s is %.1f%%, over %.0f%%" $what $utilization $target]
} else {
  pass [format "utilization of the %s is %.1f%% (at most %.0f%%)" $what $utilization $target]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
set zones {}
foreach inst [concat [dict values $tiles] $srams] {
  set box [$inst getBBox]
  lappend zones [list [$inst getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                                      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach zone $zones {
    lassign $zone name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend intruders "[$inst getName] in the keep-out of $name"
      break
    }
  }
}
if {[llength $intruders]} {
  fault "[llength $intruders] cells inside macro keep-outs, such as [lindex $intruders 0]"
} else {
  pass "[llength $zones] macro keep-outs of $::env(MACRO_ROWS_HALO_X) by $::env(MACRO_ROWS_HALO_Y) um are clear"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc edge_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}
proc centre_of {bterm axis} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
}

set misplaced {}
set mirrors   0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![llength [$bterm getBPins]]} { lappend misplaced "$name is not placed"; continue }
  set edge [edge_of $bterm]

  if {$level eq "port_tile"} {
    if {[string match child_* $name]} {
      set wanted north
    } elseif {[regexp {^(vec_in|rel_out|note_out)_} $name]} {
      set wanted west
      set partner [$block findBTerm [string map {vec_in_ vec_out_ rel_out_ rel_in_ note_out_ note_in_} $name]]
      if {$partner eq "NULL" || [centre_of $partner y] + [centre_of $bterm y] != [$die yMax]} {
        lappend misplaced "$name and its inner partner are not at mirrored heights"
      } else {
        incr mirrors
      }
    } else {
      set wanted east
    }
    if {$edge ne $wanted} { lappend misplaced "$name on the $edge edge, not $wanted" }
  } else {
    if {[regexp {^child(\d+)_} $name -> number]} {
      set number [scan $number %d]
      set wanted [expr {$number % 2 ? "south" : "north"}]
      set box    [[dict get $tiles $number] getBBox]
      set x      [centre_of $bterm x]
      if {$x < [$box xMin] || $x > [$box xMax]} { lappend misplaced "$name is not over tile $number" }
    } else {
      set wanted north
      set x [centre_of $bterm x]
      if {$x < $low_x || $x > $high_x} { lappend misplaced "$name is not over the top logic" }
    }
    if {$edge ne $wanted} { lappend misplaced "$name on the $edge edge, not $wanted" }
  }
}
if {[llength $misplaced]} {
  fault "[llength $misplaced] pins off their side, such as [lindex $misplaced 0]"
} else {
  pass "every pin on its side[expr {$mirrors ? ", $mirrors chained pairs at mirrored heights" : ""}]"
}

# ----------------------------------------------------------------------------
# Macros and channels
# ----------------------------------------------------------------------------

if {$level eq "ctn_node"} {
  set wrong {}
  dict for {index inst} $tiles {
    set wanted [lindex {R0 MX MY R180} [expr {($index >= 8) * 2 + $index % 2}]]
    if {[$inst getOrient] ne $wanted} { lappend wrong "[$inst getName] is [$inst getOrient], not $wanted" }
  }
  set centre [expr {($low_x + $high_x) / 2}]
  foreach inst $srams {
    set name [$inst getName]
    set box  [$inst getBBox]
    set mid  [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[regexp {psum_(\d)} $name -> bank]} {
      set wanted [expr {$bank % 2 ? "R0" : "MY"}]
      if {($bank < 4) != ($mid < $centre)} { lappend wrong "$name is on the wrong side of the centre" }
    } elseif {[string match *arrival* $name]} {
      set wanted R0
      if {[$box xMin] > $centre || [$box xMax] < $centre} { lappend wrong "$name is not in the centre" }
    } elseif {[string match *ctx* $name]} {
      set wanted MY
    } else {
      set wanted R0
    }
    if {[$inst getOrient] ne $wanted} { lappend wrong "$name is [$inst getOrient], not $wanted" }
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [$box yMax] > ([$die yMax] + [$die yMin]) / 2} {
      lappend wrong "$name is outside the southern half"
    }
  }
  if {[llength $wrong]} {
    fault "[llength $wrong] macros placed against the plan, such as [lindex $wrong 0]"
  } else {
    pass "16 tiles and [llength $srams] SRAMs in their orientations and places"
  }

  # channels between neighbouring tiles, and to the die edges
  set widest 0
  set channels {}
  foreach {first last} {0 6 8 14} {
    for {set index $first} {$index <= $last} {incr index} {
      set gap [um [expr {[[[dict get $tiles [expr {$index + 1}]] getBBox] xMin] - [[[dict get $tiles $index] getBBox] xMax]}]]
      lappend channels $gap
      set widest [expr {max($widest, $gap)}]
      if {$gap > 10.0 || $gap <= 0} { lappend wrong "channel of $gap um between tiles $index and [expr {$index + 1}]" }
    }
  }
  dict for {index inst} $tiles {
    set box [$inst getBBox]
    foreach margin [list [um [expr {[$box yMin] - [$die yMin]}]] [um [expr {[$die yMax] - [$box yMax]}]]] {
      if {$margin < 1.0 || $margin > 3.0} { lappend wrong "tile $index is $margin um from a die edge" }
    }
  }
  if {[llength $wrong]} {
    fault "channels or margins off the plan: [lindex $wrong end]"
  } else {
    pass "[llength $channels] channels between tiles, the widest $widest um (at most 10)"
  }
} else {
  if {[llength $srams]} { fault "the port tile holds [llength $srams] macros" } else { pass "no macros" }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/common/scan_util.tcl
set clock_of {}
foreach clock [all_clocks] {
  foreach flop [scan_flops [get_name $clock]] { dict set clock_of [$flop getName] [get_name $clock] }
}
set crossing [lmap flop [crossing_flops [lmap name [dict keys $clock_of] { $block findInst $name }] $clock_of] { $flop getName }]

# What a net leads to along a chain, through buffers and repeaters: scan
# inputs, scan ports and the scan inputs of tiles
proc chain_next {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 50 && [llength $nets]} {incr depth} {
    set further {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        set master [$inst getMaster]
        if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[$master getName] eq "port_tile" && [string match scan_in* $pin]} {
          lappend found [list tile $inst $pin]
        } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend further [$output getNet] }
          }
        }
      }
    }
    set nets $further
  }
  return $found
}

set chained {}
set broken  {}
set chains  [expr {$level eq "port_tile" ? 2 : 17}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set tiles_seen {}
  set end ""
  while {$end eq ""} {
    set next [chain_next $net]
    if {[llength $next] != 1} { set end "broken after [llength $flops] flops"; break }
    lassign [lindex $next 0] kind object pin
    switch $kind {
      port {
        set end [expr {$object eq "scan_out\[$chain\]" ? "" : "ends on $object"}]
        break
      }
      tile {
        lappend tiles_seen "[$object getName]/$pin"
        set net [[$object findITerm [string map {scan_in scan_out} $pin]] getNet]
      }
      flop {
        if {[$object getName] in $flops} { set end "loops"; break }
        lappend flops [$object getName]
        set net [[$object findITerm QN] getNet]
      }
    }
    if {$net eq "NULL"} { set end "broken after [llength $flops] flops" }
  }
  if {$end ne ""} { lappend broken "chain $chain $end"; continue }

  set domains [lsort -unique [lmap flop $flops { dict get $clock_of $flop }]]
  if {[llength $domains] > 1} { lappend broken "chain $chain mixes $domains" }
  if {[llength $flops] && [lindex $flops end] in $crossing} { lappend broken "chain $chain ends on synchronizer stage [lindex $flops end]" }
  if {$level eq "ctn_node" && $chain < 16} {
    set tile [format u_tile_%02d $chain]
    set expected [list "*$tile/scan_in\\\[0\\\]" "*$tile/scan_in\\\[1\\\]"]
    if {[llength $tiles_seen] != 2 || ![string match [lindex $expected 0] [lindex $tiles_seen 0]] ||
        ![string match [lindex $expected 1] [lindex $tiles_seen 1]]} {
      lappend broken "chain $chain passes [join $tiles_seen {, }], not $tile chains 0 and 1"
    }
  }
  if {![llength $flops]} { lappend broken "chain $chain holds no flops" }
  lappend chained {*}$flops
  puts [format "        chain %2d: %5d flops on %s%s" $chain [llength $flops] [join $domains] \
          [expr {[llength $tiles_seen] ? " through [llength $tiles_seen] tile chains" : ""}]]
}
set missing [expr {[dict size $clock_of] - [llength [lsort -unique $chained]]}]
if {$missing} { lappend broken "$missing scan flops are on no chain" }
if {[llength $broken]} {
  fault "scan chains: [join $broken {; }]"
} else {
  pass "$chains scan chains, each in one clock domain, covering [dict size $clock_of] flops"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $faults]} {
  utl::error FLW 901 "$level floorplan check: [llength $faults] faults"
}
puts "$level floorplan check passed"
