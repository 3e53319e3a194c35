# ============================================================================
# trunk_trim.tcl
# Tile and SRAM clock pins trimmed on the routed layout by threshold voltage
# ============================================================================

# Sourced by the ECO stage once the routed top is extracted and timed at
# both corners. The trunk is balanced at the tree stage on estimated wires,
# but the router takes its long nets round the power grid's via stacks: on
# node-19 the routed tile pins spread over 86 ps at SS (468.9 to 555.1 ps),
# against 3 ps estimated, and the global route's estimate got the spread
# between tiles wrong by up to 55 ps, so only the routed layout can be
# trimmed. ASAP7's three flavours of a buffer share outline, pins and
# obstructions, so a swap needs no new wire. Each trunk buffer and branch
# pad may take its L, R or SL flavour. The moves are chosen one at a time,
# each the one that most lowers the worst distance of a tile pin from its
# target at either corner, plus a quarter of the pins' root mean square
# distance, which lets the search go on where the worst pin is held by
# the other corner. The target is the top registers' mean latency less the
# tiles' own insertion delay (TILE_CLOCK_LATENCY), as the tree stage aims.

namespace eval ::trunk_trim {
  variable clock   clk_net
  variable moves   0
  variable limit   [expr {[info exists ::env(TRUNK_TRIM_MOVES)] ? $::env(TRUNK_TRIM_MOVES) : 60}]
}

# Rising-edge latency midway between early and late arrival, by scene
proc ::trunk_trim::latency {pin} {
  variable clock
  # the property brings the pin's arrivals up to date after a swap
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene name]} continue
      if {$name ne $clock} continue
      set time [expr {[$path arrival] * 1e12}]
      if {![dict exists $times $scene $side]} {
        dict set times $scene $side $time
      } else {
        dict set times $scene $side [tcl::mathfunc::$side $time [dict get $times $scene $side]]
      }
    }
    $paths finish
  }
  set result {}
  dict for {scene pair} $times {
    if {[dict size $pair] == 2} {
      dict set result $scene [expr {([dict get $pair min] + [dict get $pair max]) / 2}]
    }
  }
  return $result
}

# The trunk and pads are marked do-not-touch against the repairs; the mark
# is lifted for the swap alone.
proc ::trunk_trim::swap {inst master} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $held
}

proc ::trunk_trim::flavour_of {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem vt]} { return [list $stem $vt] }
  return {}
}

# The tiles' clock pins, the trunk and pad buffers, and the output pin of
# the last pad, which drives the register branch
set block [ord::get_db_block]
set ::trunk_trim::tile_pins {}
set ::trunk_trim::buffers   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "port_tile"} {
    lappend ::trunk_trim::tile_pins [get_pins [$inst getName]/clk_net]
  } elseif {[regexp {^clock_(trunk_(?!root)|branch_pad_)} [$inst getName]]} {
    if {[llength [::trunk_trim::flavour_of [$master getName]]]} { lappend ::trunk_trim::buffers $inst }
  }
}
set last_pad ""
foreach inst $::trunk_trim::buffers {
  if {[regexp {^clock_branch_pad_(\d+)$} [$inst getName] -> index]} {
    if {$last_pad eq "" || $index > $last_index} { set last_pad $inst; set last_index $index }
  }
}
if {[llength $::trunk_trim::tile_pins] != 16 || $last_pad eq ""} {
  error "trunk_trim: found [llength $::trunk_trim::tile_pins] tile clock pins and pad '$last_pad'"
}
foreach iterm [$last_pad getITerms] {
  if {[$iterm isOutputSignal]} { set ::trunk_trim::reference [get_pins [$last_pad getName]/[[$iterm getMTerm] getName]] }
}

# The tiles' own insertion delay by scene (corner and value pairs)
set ::trunk_trim::tile_latency {}
foreach {scene value} $::env(TILE_CLOCK_LATENCY) { dict set ::trunk_trim::tile_latency $scene $value }

# The registers' mean stands at a fixed offset from the reference pin,
# measured once: a pad shifts every register alike.
set sums {}
set count 0
foreach pin [all_registers -clock_pins] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock]} continue
  set found [::trunk_trim::latency $pin]
  if {![dict size $found]} continue
  incr count
  dict for {scene time} $found {
    if {![dict exists $sums $scene]} { dict set sums $scene 0.0 }
    dict set sums $scene [expr {[dict get $sums $scene] + $time}]
  }
}
set reference_now [::trunk_trim::latency $::trunk_trim::reference]
set ::trunk_trim::offset {}
dict for {scene sum} $sums {
  if {![dict exists $::trunk_trim::tile_latency $scene]} continue
  dict set ::trunk_trim::offset $scene [expr {$sum / $count - [dict get $reference_now $scene]}]
}
if {![dict size $::trunk_trim::offset]} {
  error "trunk_trim: TILE_CLOCK_LATENCY names none of the scenes [sta::scenes]"
}

# The worst distance of a tile pin from its target at any scene, with the
# spread and mean offset by scene for the log
proc ::trunk_trim::measure {} {
  variable tile_pins
  variable reference
  variable offset
  variable tile_latency
  set reference_now [latency $reference]
  set worst 0.0
  set squares 0.0
  set count 0
  set text {}
  dict for {scene shift} $offset {
    set target [expr {[dict get $reference_now $scene] + $shift - [dict get $tile_latency $scene]}]
    set times {}
    foreach pin $tile_pins { lappend times [dict get [latency $pin] $scene] }
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst [expr {max($worst, abs($high - $target), abs($low - $target))}]
    foreach time $times {
      set squares [expr {$squares + ($time - $target) ** 2}]
      incr count
    }
    append text [format " %s: tiles %.1f to %.1f (spread %.1f), mean %+.1f from target %.1f;" \
                   $scene $low $high [expr {$high - $low}] [expr {$mean - $target}] $target]
  }
  set rms [expr {sqrt($squares / $count)}]
  return [list [expr {$worst + 0.25 * $rms}] $text $worst $rms]
}

lassign [::trunk_trim::measure] score text far rms
puts [format "trunk_trim: before, worst tile pin %.1f ps from target, root mean square %.1f ps;%s" $far $rms $text]
while {$::trunk_trim::moves < $::trunk_trim::limit} {
  set best ""
  foreach inst $::trunk_trim::buffers {
    set now [[$inst getMaster] getName]
    lassign [::trunk_trim::flavour_of $now] stem vt
    foreach other {L R SL} {
      if {$other eq $vt} continue
      set master [[ord::get_db] findMaster $stem$other]
      if {$master eq "NULL"} continue
      ::trunk_trim::swap $inst $master
      set trial [lindex [::trunk_trim::measure] 0]
      if {$best eq "" || $trial < [lindex $best 0]} { set best [list $trial $inst $stem$other $now] }
    }
    ::trunk_trim::swap $inst [[ord::get_db] findMaster $now]
  }
  if {$best eq "" || [lindex $best 0] > $score - 0.2} break
  lassign $best score inst new old
  ::trunk_trim::swap $inst [[ord::get_db] findMaster $new]
  incr ::trunk_trim::moves
  puts [format "trunk_trim: %s %s -> %s, score %.1f ps" [$inst getName] $old $new $score]
}
lassign [::trunk_trim::measure] score text far rms
puts [format "trunk_trim: after %d swaps, worst tile pin %.1f ps from target, root mean square %.1f ps;%s" \
  $::trunk_trim::moves $far $rms $text]

# ----------------------------------------------------------------------------
# SRAM clock buffers
# ----------------------------------------------------------------------------

# Each SRAM's clock buffer takes the flavour that brings its SRAM's clock
# pins nearest the registers' mean at the worse corner. On node-19's routed
# layout they stood 55 to 103 ps after it at SS, and hold into psum_4 failed
# by 67.1 ps at FF (signoff-node19p).
proc ::trunk_trim::sram_error {pins} {
  variable reference
  variable offset
  set reference_now [latency $reference]
  set worst 0.0
  dict for {scene shift} $offset {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [dict get [latency $pin] $scene]}] }
    set error [expr {$sum / [llength $pins] - [dict get $reference_now $scene] - $shift}]
    if {abs($error) > abs($worst)} { set worst $error }
  }
  return $worst
}

foreach inst [$block getInsts] {
  if {![string match clock_sram_* [$inst getName]]} continue
  set now [[$inst getMaster] getName]
  lassign [::trunk_trim::flavour_of $now] stem vt
  if {$stem eq ""} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} { lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] }
    }
  }
  set before [::trunk_trim::sram_error $pins]
  set chosen [list $now $before]
  foreach other {L R SL} {
    if {$other eq $vt} continue
    set master [[ord::get_db] findMaster $stem$other]
    if {$master eq "NULL"} continue
    ::trunk_trim::swap $inst $master
    set error [::trunk_trim::sram_error $pins]
    if {abs($error) < abs([lindex $chosen 1])} { set chosen [list $stem$other $error] }
  }
  ::trunk_trim::swap $inst [[ord::get_db] findMaster [lindex $chosen 0]]
  puts [format "trunk_trim: %s %s -> %s, SRAM clock pins %+.1f -> %+.1f ps from the registers' mean at the worse corner" \
    [$inst getName] $now [lindex $chosen 0] $before [lindex $chosen 1]]
}
