# ============================================================================
# post_cts.tcl
# Node trunk, register branch and SRAM clocks, then repair
# ============================================================================

if {[info commands ::clock_tree::latencies] eq ""} {
  utl::error FLW 950 "no clock trunk in this session: PRE_CTS_TCL must be flow/ctn_node/clock_tree.tcl"
}

namespace eval ::clock_tree {
  variable pad_buffer  BUFx4f_ASAP7_75t_L
  variable run_buffer  BUFx16f_ASAP7_75t_L
  variable run_um      90.0
  variable pad_choices {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
                        BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
                        BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  variable pads        {}
  variable sram_buffers {}
  variable branch      ""
  variable sram_choices {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  # levels of the register tree an SRAM buffer may hang from: its leaf's
  # input and up to two levels above (on node-21's tree the leaf's input
  # and one level up left psum_4 and psum_5 47 ps after the registers)
  variable sram_levels  3
}

# ----------------------------------------------------------------------------
# Tile latency and pins
# ----------------------------------------------------------------------------

# The tiles' own insertion delay at each corner, in ps: one value for every
# corner, or corner and value pairs
proc ::clock_tree::tile_latency {} {
  if {![info exists ::env(TILE_CLOCK_LATENCY)] || $::env(TILE_CLOCK_LATENCY) eq ""} {
    utl::error FLW 951 "TILE_CLOCK_LATENCY is not set"
  }
  set words $::env(TILE_CLOCK_LATENCY)
  set result {}
  if {[llength $words] == 1} {
    foreach scene [sta::scenes] { dict set result $scene $words }
  } elseif {[llength $words] % 2 == 0} {
    set result $words
  } else {
    utl::error FLW 952 "TILE_CLOCK_LATENCY is neither one value nor corner and value pairs: $words"
  }
  dict for {scene value} $result {
    if {![string is double -strict $value]} {
      utl::error FLW 953 "TILE_CLOCK_LATENCY gives $scene no number: $value"
    }
  }
  return $result
}

proc ::clock_tree::tile_pins {{indices {}}} {
  variable lanes
  set pins {}
  dict for {side row} $lanes {
    foreach entry $row {
      if {[llength $indices] && [lindex $entry 0] ni $indices} continue
      set iterm [lindex $entry 3]
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

# Wire estimate after cells were connected, moved or given another master
proc ::clock_tree::estimate {} {
  estimate_parasitics -placement
}

# Mean latency of the pins at one corner
proc ::clock_tree::mean_at {pins scene} {
  lassign [dict get [spread [latencies $pins]] $scene] count low mean high
  return $mean
}

# ----------------------------------------------------------------------------
# Register branch
# ----------------------------------------------------------------------------

# Rebuild the delay pads between the trunk root and the register branch
# with the given masters. The first runs of them stand alternately half a
# run to the left and to the right of the root, so that each drives a run
# of wire as a trunk stage does; the others stand beside the root. They are
# left to legalisation, which may move them by a few sites.
proc ::clock_tree::set_pads {masters {runs 0}} {
  variable pads
  variable root
  variable branch
  set block [ord::get_db_block]
  foreach inst $pads {
    set out [[lindex [buffer_pins $inst] 1] getNet]
    odb::dbInst_destroy $inst
    if {$out ne $branch} { odb::dbNet_destroy $out }
  }
  set pads {}

  set root_inst [$block findInst $root]
  set net       [[lindex [buffer_pins $root_inst] 1] getNet]
  lassign [$root_inst getLocation] x y
  set count [llength $masters]
  set half [ord::microns_to_dbu [expr {$::clock_tree::run_um / 2.0}]]
  foreach master_name $masters {
    set master [[ord::get_db] findMaster $master_name]
    set px $x
    if {[llength $pads] < $runs} {
      set px [expr {[llength $pads] % 2 ? $x + $half : $x - $half}]
    }
    set inst   [place_buffer clock_branch_pad_[llength $pads] $master $px [expr {$y - 2 * [$master getHeight]}] PLACED]
    [input_of $inst] connect $net
    if {[llength $pads] == $count - 1} {
      [lindex [buffer_pins $inst] 1] connect $branch
    } else {
      set net [odb::dbNet_create $block "[$inst getName]_out"]
      $net setSigType CLOCK
      [lindex [buffer_pins $inst] 1] connect $net
    }
    lappend pads $inst
  }
}

proc ::clock_tree::swap_pad {index master_name} {
  variable pads
  [lindex $pads $index] swapMaster [[ord::get_db] findMaster $master_name]
}

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------

# Buffers of the register tree that drive register clock pins, reached from
# the branch without passing a clock gate
proc ::clock_tree::leaf_buffers {} {
  variable branch
  set leaves {}
  set queue  [list $branch]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match BUF* $name]} {
        set out [[lindex [buffer_pins $inst] 1] getNet]
        if {$out eq "NULL"} continue
        lappend queue $out
        foreach load [$out getITerms] {
          if {[[$load getMTerm] getName] eq "CLK" && ![string match ICG* [[[$load getInst] getMaster] getName]]} {
            lappend leaves $inst
            break
          }
        }
      }
    }
  }
  return $leaves
}

# Each SRAM gets a buffer of the leaf type nearest to its clock pins, driven
# from that leaf's input, so that it passes as many stages as its flops.
proc ::clock_tree::attach_srams {} {
  variable sram_pins
  variable sram_buffers
  set block  [ord::get_db_block]
  set leaves [leaf_buffers]
  if {![llength $leaves]} {
    utl::error FLW 954 "the register tree has no buffer that drives registers"
  }
  set groups {}
  foreach entry $sram_pins {
    lassign $entry inst_name pin_name
    dict lappend groups $inst_name [[$block findInst $inst_name] findITerm $pin_name]
  }
  dict for {inst_name iterms} $groups {
    set x 0
    set y 0
    foreach iterm $iterms {
      set box [$iterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2 / [llength $iterms]}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2 / [llength $iterms]}]
    }
    set nearest ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$nearest eq "" || $distance < $best} { set nearest $leaf; set best $distance }
    }
    set buffer [place_buffer clock_sram_[llength $sram_buffers] [$nearest getMaster] $x $y PLACED]
    [input_of $buffer] connect [[input_of $nearest] getNet]
    set net [odb::dbNet_create $block "[$buffer getName]_out"]
    $net setSigType CLOCK
    [lindex [buffer_pins $buffer] 1] connect $net
    foreach iterm $iterms { $iterm connect $net }
    lappend sram_buffers $buffer
    utl::info FLW 955 [format "%s clocked by %s from the input of %s, %.1f um away" \
                         $inst_name [$buffer getName] [$nearest getName] [ord::dbu_to_microns $best]]
  }
}

# An SRAM's clock pins load its buffer about four times as much as a leaf
# of flops, which clocked the SRAMs 60 ps after the registers (node-13e)
# and failed hold at their inputs. Each buffer is therefore tried on its
# leaf's input net and one level up the register tree, in each size, and
# kept where its SRAM comes nearest to the registers' mean latency. All
# buffers move together, so that the parasitics are estimated once a level.
proc ::clock_tree::match_srams {scene} {
  variable sram_buffers
  variable sram_choices
  variable sram_levels
  set target [mean_at [register_pins] $scene]

  set levels {}
  set pins   {}
  foreach buffer $sram_buffers {
    set name [$buffer getName]
    set net   [[input_of $buffer] getNet]
    set chain [list $net]
    for {set level 1} {$level < $sram_levels} {incr level} {
      set up [lindex $chain end]
      foreach iterm [[lindex $chain end] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        # the pads are rebuilt later, with their nets
        if {[string match clock_branch_pad_* [$driver getName]]} continue
        if {[string match BUF* [[$driver getMaster] getName]] && ![$driver isDoNotTouch]} {
          set up [[input_of $driver] getNet]
        }
      }
      lappend chain $up
    }
    dict set levels $name $chain
    set sinks {}
    foreach iterm [[[lindex [buffer_pins $buffer] 1] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    dict set pins $name $sinks
  }

  set best {}
  for {set level 0} {$level < $sram_levels} {incr level} {
    foreach buffer $sram_buffers {
      set input [input_of $buffer]
      $input disconnect
      $input connect [lindex [dict get $levels [$buffer getName]] $level]
    }
    # A swap of master drops the estimated wires of the cell's nets until
    # the next estimate, so every buffer takes one size at a time and the
    # wires are estimated before the pins are timed.
    foreach master_name $sram_choices {
      foreach buffer $sram_buffers { $buffer swapMaster [[ord::get_db] findMaster $master_name] }
      ::clock_tree::estimate
      set target [mean_at [register_pins] $scene]
      foreach buffer $sram_buffers {
        set name  [$buffer getName]
        set error [expr {[mean_at [dict get $pins $name] $scene] - $target}]
        if {![dict exists $best $name] || abs($error) < abs([lindex [dict get $best $name] 2])} {
          dict set best $name [list $level $master_name $error]
        }
      }
    }
  }

  foreach buffer $sram_buffers {
    set name [$buffer getName]
    lassign [dict get $best $name] level master_name error
    set net [lindex [dict get $levels $name] $level]
    $buffer swapMaster [[ord::get_db] findMaster $master_name]
    set input [input_of $buffer]
    $input disconnect
    $input connect $net
    utl::info FLW 965 [format "%s: %s on %s, SRAM clock pins %+.1f ps from the registers' mean of %.1f ps at %s" \
                         $name $master_name [$net getName] $error $target $scene]
  }
  ::clock_tree::estimate
}


# The SRAM buffers hang from nets of the register tree, and the match may
# put several on one net of the chain ahead of the ungated registers: on
# node-22's tree all eleven stood on delaynet_34_clk_net. Estimated, their
# wires left those registers 45 ps before the gated branches at SS, but
# routed and extracted they clocked them 65 ps after (scratch sessions on
# node-22's 4_cts.odb and 6_final.odb with its SPEF), and the reset's paths
# from u_reset.stage2_n into the request columns failed by 67.2 ps
# (signoff-node22p). Each SRAM buffer on a net that also feeds registers
# therefore gets a twin of that net's driver, beside it and on the same
# input, which drives that SRAM buffer alone, so that the SRAMs' wires
# load no register's clock. node-23 gave one twin to all eleven: its net
# ran 403 ps slews at their inputs and clocked the SRAMs 42 ps after the
# registers at SS and 78 ps at FF, where hold into psum_6's write data
# failed by 42.8 ps (signoff-node23p).
proc ::clock_tree::isolate_srams {} {
  variable sram_buffers
  set block [ord::get_db_block]
  set count 0
  foreach buffer $sram_buffers {
    set net    [[input_of $buffer] getNet]
    set driver ""
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal] && ![string match clock_sram_* [[$iterm getInst] getName]]} {
        incr others
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      utl::error FLW 967 "SRAM clock net [$net getName] has no driving buffer"
    }
    if {!$others} continue
    lassign [$driver getLocation] x y
    set twin [place_buffer clock_feed_sram_$count [$driver getMaster] $x $y PLACED]
    [input_of $twin] connect [[input_of $driver] getNet]
    set feed [odb::dbNet_create $block "clock_feed_sram_${count}_out"]
    $feed setSigType CLOCK
    [lindex [buffer_pins $twin] 1] connect $feed
    set input [input_of $buffer]
    $input disconnect
    $input connect $feed
    utl::info FLW 968 [format "%s moved from %s to %s, a twin of %s" \
                         [$buffer getName] [$net getName] [$feed getName] [$driver getName]]
    incr count
  }
  ::clock_tree::estimate
}


# The SRAM clock buffers are sized again on their final connections, every
# buffer at one size at a time. A swap of master drops the estimated wires
# of the cell's nets until the next estimate: timed before it, the SRAM
# clock pins of node-20's and node-21's trees read 29 to 49 ps earlier
# than once estimated again (scratch sessions on their 4_1_cts.odb), which
# misled the match into sizes that left them that much late. This runs
# again after the constraints are read, ahead of repair. With three levels
# and the wires estimated after each size, the SRAMs of node-21's tree read
# 1.1 to 22.2 ps after the registers' mean at SS, and the same after one
# more estimate (30 to 59 ps before; a scratch session on its 4_1_cts.odb,
# not yet a run of the tree stage).
proc ::clock_tree::size_srams {scene} {
  variable sram_buffers
  variable sram_choices
  set pins {}
  foreach buffer $sram_buffers {
    set sinks {}
    foreach iterm [[[lindex [buffer_pins $buffer] 1] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    dict set pins [$buffer getName] $sinks
  }
  set chosen {}
  foreach master_name $sram_choices {
    foreach buffer $sram_buffers { $buffer swapMaster [[ord::get_db] findMaster $master_name] }
    ::clock_tree::estimate
    set target [mean_at [register_pins] $scene]
    foreach buffer $sram_buffers {
      set name  [$buffer getName]
      set error [expr {[mean_at [dict get $pins $name] $scene] - $target}]
      if {![dict exists $chosen $name] || abs($error) < abs([lindex [dict get $chosen $name] 1])} {
        dict set chosen $name [list $master_name $error]
      }
    }
  }
  foreach buffer $sram_buffers {
    $buffer swapMaster [[ord::get_db] findMaster [lindex [dict get $chosen [$buffer getName]] 0]]
  }
  ::clock_tree::estimate
  set target [mean_at [register_pins] $scene]
  foreach buffer $sram_buffers {
    set name [$buffer getName]
    utl::info FLW 966 [format "%s: %s, SRAM clock pins %+.1f ps from the registers' mean of %.1f ps at %s, sized again" \
                         $name [[$buffer getMaster] getName] [expr {[mean_at [dict get $pins $name] $scene] - $target}] $target $scene]
  }
}

# ----------------------------------------------------------------------------
# Trunk trim
# ----------------------------------------------------------------------------

# The even quads' rise is trimmed until the even and odd tiles of each side
# meet at the first corner, by the secant method on the timed trunk.
proc ::clock_tree::trim_quads {scene} {
  variable quads
  variable lanes
  set tried {}
  for {set round 0} {$round < 6} {incr round} {
    ::clock_tree::estimate
    set done 1
    dict for {side quad} $quads {
      lassign $quad inst x base rise mirror
      set row  [dict get $lanes $side]
      set even [tile_pins [lmap j {0 2 4 6} { lindex $row $j 0 }]]
      set odd  [tile_pins [lmap j {1 3 5 7} { lindex $row $j 0 }]]
      set error [expr {[mean_at $even $scene] - [mean_at $odd $scene]}]
      utl::info FLW 956 [format "%s even quad %.2f um from the trunk: even tiles %+.2f ps from odd" \
                           $side [ord::dbu_to_microns [expr {abs($rise)}]] $error]
      dict lappend tried $side [list $rise $error]
      if {abs($error) < 0.5} continue
      set done 0
      set points [dict get $tried $side]
      if {[llength $points] == 1} {
        # about 0.9 ps a micron on the trunk of run cts_dev
        set next [expr {round($rise - ($rise > 0 ? 1 : -1) * $error / 0.9e-3)}]
      } else {
        lassign [lindex $points end-1] r0 e0
        if {$error == $e0} break
        set next [expr {round($rise - $error * ($rise - $r0) / ($error - $e0))}]
      }
      move_buffer $inst $x [expr {$base + $next}] $mirror
      dict set quads $side [list $inst $x $base $next $mirror]
    }
    if {$done} break
  }
  ::clock_tree::estimate
}

# ----------------------------------------------------------------------------
# Assembly
# ----------------------------------------------------------------------------

set block    [ord::get_db_block]
set sources  [get_property [get_clocks $::clock_tree::clock] sources]
set port_net [[$block findBTerm [get_full_name [lindex $sources 0]]] getNet]
set root     [$block findInst $::clock_tree::root]

# The builder's tree moves onto the register branch, and the trunk root
# takes the port.
set ::clock_tree::branch [odb::dbNet_create $block clock_branch]
$::clock_tree::branch setSigType CLOCK
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} continue
  $iterm disconnect
  $iterm connect $::clock_tree::branch
}
[::clock_tree::input_of $root] connect $port_net
::clock_tree::set_pads [list $::clock_tree::pad_buffer]
set_propagated_clock [all_clocks]

set first_scene [lindex [sta::scenes] 0]
log_cmd ::clock_tree::trim_quads $first_scene
log_cmd ::clock_tree::attach_srams
::clock_tree::estimate

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The gates' branches are balanced as in the tiles, before the pads, which
# shift every branch alike. The balancing compares each gate with the
# latest of any clock, so the gates of pclk, which has a tree of its own,
# are left as they are.
set other_gates {}
set gate_pins   {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set gate_pins [$inst getName] [get_pins "[$inst getName]/CLK"]
  }
}
set on_clock [::clock_tree::latencies [dict values $gate_pins]]
dict for {name pin} $gate_pins {
  if {![dict exists $on_clock [get_full_name $pin]]} {
    lappend other_gates [string map {\\ \\\\ * \\* ? \\? [ \\[ ] \\]} $name]
  }
}
if {![info exists ::env(CLOCK_EARLY_GATES)]} { set ::env(CLOCK_EARLY_GATES) {} }
set ::env(CLOCK_EARLY_GATES) [concat $::env(CLOCK_EARLY_GATES) $other_gates]
log_cmd source flow/common/balance_gates.tcl
log_cmd ::clock_tree::match_srams $first_scene

# ----------------------------------------------------------------------------
# Register branch delay
# ----------------------------------------------------------------------------

# The top's registers must be clocked when the tiles' registers are: at the
# tile pins' mean latency plus the tiles' own insertion delay, at SS and FF
# alike. Read on node-15's tree, the tiles' registers stood 616.2 ps (SS)
# and 398.8 ps (FF) after the trunk root, which the pads must make up with
# the top's register tree, so they must scale by 1.42 between the corners.
# A chain of small pads scales by 1.79 and the wire-heavy trunk by 1.50, so
# the branch is built of runs, buffers that each drive a trunk stage's
# length of wire, and small pads, in the numbers that leave the smaller
# error at the worse corner.
set tile_latency [::clock_tree::tile_latency]
set branch_scenes {}
foreach candidate [sta::scenes] {
  if {[dict exists $tile_latency $candidate]} { lappend branch_scenes $candidate }
}
if {![llength $branch_scenes]} {
  utl::error FLW 957 "TILE_CLOCK_LATENCY names none of the corners [sta::scenes]"
}
set registers [::clock_tree::register_pins]
set tiles     [::clock_tree::tile_pins]

# A pad shifts every register alike, so the pads are sized on the outputs
# of the branch's first buffers, with the registers' offset from them taken
# once. Timing every register after each change takes minutes.
set references {}
foreach iterm [$::clock_tree::branch getITerms] {
  if {![$iterm isInputSignal]} continue
  set output [lindex [::clock_tree::buffer_pins [$iterm getInst]] 1]
  lappend references [get_pins "[[$iterm getInst] getName]/[[$output getMTerm] getName]"]
}
set targets {}
set offsets {}
foreach scene $branch_scenes {
  dict set targets $scene [expr {[::clock_tree::mean_at $tiles $scene] + [dict get $tile_latency $scene]}]
  dict set offsets $scene [expr {[::clock_tree::mean_at $registers $scene] - [::clock_tree::mean_at $references $scene]}]
}
proc ::clock_tree::branch_errors {references offsets targets} {
  set errors {}
  dict for {scene target} $targets {
    dict set errors $scene [expr {[mean_at $references $scene] + [dict get $offsets $scene] - $target}]
  }
  return $errors
}
proc ::clock_tree::worst_error {errors} {
  set worst 0.0
  foreach error [dict values $errors] { set worst [expr {max($worst, abs($error))}] }
  return $worst
}

# one pad, two pads, and two runs ahead of one pad
set base [::clock_tree::branch_errors $references $offsets $targets]
::clock_tree::set_pads [lrepeat 2 $::clock_tree::pad_buffer]
::clock_tree::estimate
set with_pad [::clock_tree::branch_errors $references $offsets $targets]
::clock_tree::set_pads [concat [lrepeat 2 $::clock_tree::run_buffer] [list $::clock_tree::pad_buffer]] 2
::clock_tree::estimate
set with_runs [::clock_tree::branch_errors $references $offsets $targets]
set per_pad {}
set per_run {}
foreach scene $branch_scenes {
  dict set per_pad $scene [expr {[dict get $with_pad $scene] - [dict get $base $scene]}]
  dict set per_run $scene [expr {([dict get $with_runs $scene] - [dict get $base $scene]) / 2.0}]
  if {[dict get $per_pad $scene] <= 0 || [dict get $per_run $scene] <= 0} {
    utl::error FLW 962 [format "a pad changed the register latency by %.1f ps and a run by %.1f ps at %s" \
                          [dict get $per_pad $scene] [dict get $per_run $scene] $scene]
  }
}

# The pair of counts with the smallest worst error, from the delays of one
# pad and one run taken as additive
set best ""
for {set runs 0} {$runs <= 16} {incr runs} {
  for {set count 1} {$count <= 40} {incr count} {
    set errors {}
    foreach scene $branch_scenes {
      dict set errors $scene [expr {[dict get $base $scene] + $runs * [dict get $per_run $scene] \
                                    + ($count - 1) * [dict get $per_pad $scene]}]
    }
    set worst [::clock_tree::worst_error $errors]
    if {$best eq "" || $worst < [lindex $best 0]} { set best [list $worst $runs $count] }
  }
}
lassign $best worst runs count
if {[dict get $base [lindex $branch_scenes 0]] > [dict get $per_pad [lindex $branch_scenes 0]] / 2} {
  utl::warn FLW 958 [format "the register tree alone is %.1f ps later than its target at %s" \
                       [dict get $base [lindex $branch_scenes 0]] [lindex $branch_scenes 0]]
}
::clock_tree::set_pads [concat [lrepeat $runs $::clock_tree::run_buffer] [lrepeat $count $::clock_tree::pad_buffer]] $runs
::clock_tree::estimate

# fine trim on the last two pads
set best_error [::clock_tree::worst_error [::clock_tree::branch_errors $references $offsets $targets]]
set last [expr {[llength $::clock_tree::pads] - 1}]
foreach index [list $last [expr {$last - 1}]] {
  if {$index < $runs || $best_error < 2.0} break
  set best_master [[[lindex $::clock_tree::pads $index] getMaster] getName]
  foreach master_name $::clock_tree::pad_choices {
    ::clock_tree::swap_pad $index $master_name
    set error [::clock_tree::worst_error [::clock_tree::branch_errors $references $offsets $targets]]
    if {$error < $best_error} { set best_error $error; set best_master $master_name }
  }
  ::clock_tree::swap_pad $index $best_master
}
dict for {scene error} [::clock_tree::branch_errors $references $offsets $targets] {
  utl::info FLW 959 [format "register branch: %d runs and %d pads, mean register latency %+.1f ps from the target of %.1f ps at %s" \
                       $runs [expr {[llength $::clock_tree::pads] - $runs}] $error [dict get $targets $scene] $scene]
}

# Later repair must leave the trunk and the pads as they are.
foreach inst [concat $::clock_tree::trunk_insts $::clock_tree::pads] {
  $inst setDoNotTouch 1
  set net [[lindex [::clock_tree::buffer_pins $inst] 1] getNet]
  if {$net ne $::clock_tree::branch} { $net setDoNotTouch 1 }
}

# The SRAMs are matched again on the finished branch. On node-19 the first
# match left them 0.3 to 10.5 ps after the registers' mean at SS, but the
# finished tree clocked them 39 to 70 ps after it (4_1_cts.odb, placement
# estimate), and hold into psum_4 failed by 67.1 ps at FF (signoff-node19p).
# Matched again on that database, nine of them took the level above.
log_cmd ::clock_tree::match_srams $first_scene
log_cmd ::clock_tree::isolate_srams

# ----------------------------------------------------------------------------
# Constraints and repair
# ----------------------------------------------------------------------------

# The port budgets count from the mean register latency, known only now.
set ::clock_tree_built 1
log_cmd source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
::clock_tree::estimate
log_cmd ::clock_tree::size_srams $first_scene

# Slew with the margins of the configuration (SLEW_MARGIN, CAP_MARGIN):
# the placement's repair left the reset's buffer tree to the routed wires,
# and 98 pins of node-22 stood over Liberty's 320 ps at SS, worst 446.4 ps
# (signoff-node22p), all on nets of that tree.
repair_design_helper

# Scan flops that start a path within STRONG_FLOP_SLACK ps (default 30) of
# failing take SDFHx4 of their threshold voltage, in two rounds. The flow's
# list of cells not to use bars every SDF* cell from synthesis, and with it
# from repair, so each scan flop keeps the size of the flop that it
# replaced. On node-22, u_vec_capture.west_data_q[36] (SDFHx1) drove
# 18.3 fF with a 240 ps slew and took 149 ps from clock to output, and its
# inverter 100 ps more, on the worst path (-92.2 ps, signoff-node22p).
# SDFHx4 is the faster at every load in Liberty's tables (51 ps against
# 69 ps at 2.88 fF at SS), where SDFHx3 is slower below 5 fF: on node-22's
# tree database 299 flops within 30 ps took the worst slack from -47.2 ps
# to -31.9 ps with SDFHx4 and to -61.4 ps with SDFHx3 (scratch sessions).
# The sizes share the clock pin's capacitance (0.46 fF), so the tree is
# not changed; the wider cells are legalized after repair.
set strong_slack [expr {[info exists ::env(STRONG_FLOP_SLACK)] ? $::env(STRONG_FLOP_SLACK) : 30}]
set strong {}
for {set round 0} {$round < 2} {incr round} {
  # the paths are read in full before any master changes under them
  set chosen {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
                      -slack_max $strong_slack -sort_by_slack] {
    # a port starts no flop's path
    if {[catch {sta::sta_to_db_pin [get_property $path_end startpoint]} start] || $start in {"" NULL}} continue
    if {[catch {$start getInst} inst]} continue
    if {[regexp {^SDFHx[123]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
      dict set chosen [$inst getName] $vt
    }
  }
  set found [dict size $chosen]
  dict for {name vt} $chosen {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster SDFHx4_ASAP7_75t_$vt]
    dict set strong $name $vt
  }
  ::clock_tree::estimate
  utl::info FLW 969 [format "round %d: %d scan flops within %s ps of failing took SDFHx4, worst slack %.1f ps" \
                       $round $found $strong_slack [expr {[sta::worst_slack_cmd max] * 1e12}]]
  if {!$found} break
}

if {[info exists ::env(CTS_SKIP_REPAIR)] && $::env(CTS_SKIP_REPAIR) == 1} {
  utl::warn FLW 960 "setup and hold repair skipped (CTS_SKIP_REPAIR = 1): the tree's hold misses are left in this database"
} else {
  source flow/ctn_node/repair_share.tcl
  repair_timing_helper
}
detailed_placement
check_placement -verbose
# The trunk, branch and pad buffers of the hooks are created by odb, after
# the power grid's global connection: their supply pins join VDD and VSS
# here (whole sign-off run signoff-node-1: 130 supply pins on no net).
# global_connect skips cells marked do-not-touch, as the trunk's are.
source flow/ctn_node/connect_supply.tcl
::clock_tree::estimate

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set srams {}
foreach entry $::clock_tree::sram_pins {
  lappend srams [get_pins [join $entry /]]
}
foreach {label pins} [list "tile clock pins" $tiles "top registers" $registers "SRAM clock pins" $srams] {
  dict set measured $label [::clock_tree::spread [::clock_tree::latencies $pins]]
}
foreach scene [sta::scenes] {
  foreach label {"tile clock pins" "top registers" "SRAM clock pins"} {
    lassign [dict get $measured $label $scene] count low mean high
    utl::info FLW 961 [format "%-5s %-16s %5d  min %6.1f  mean %6.1f  max %6.1f ps" \
                         $scene $label $count $low $mean $high]
  }
}

report_clock_min_period
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
