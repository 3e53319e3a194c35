# ============================================================================
# flat_timing.tcl
# Flat timing of the node with its tiles
# ============================================================================

# ----------------------------------------------------------------------------
# Session settings
# ----------------------------------------------------------------------------

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set mode              [setting FLAT_MODE]
set corner            [setting FLAT_CORNER]
set libraries         [setting FLAT_LIBS]
set tile_netlist      [setting FLAT_TILE_NETLIST]
set top_netlist       [setting FLAT_TOP_NETLIST]
set tile_spef         [setting FLAT_TILE_SPEF]
set top_spef          [setting FLAT_TOP_SPEF]
set sdc               [setting FLAT_SDC]
set tiles             [setting FLAT_TILES]
set report            [setting FLAT_REPORT]
set result            [setting FLAT_RESULT]
set no_spef           [expr {[setting FLAT_NO_SPEF 0] ne "0"}]
set unannotated_limit [setting FLAT_UNANNOTATED_MAX 0]
set path_count        [setting FLAT_PATH_COUNT 20]
set case              [setting FLAT_CASE]

set lines   {}
set session "$mode $corner"
set started [clock seconds]

proc say {text} { lappend ::lines $text; puts $text }

proc write_report {} {
  if {$::report eq ""} return
  file mkdir [file dirname $::report]
  set out [open $::report w]
  puts $out [join $::lines \n]
  close $out
}

# Exit 2 means that the session could not judge the design and exit 3 that
# it found a negative slack. A Tcl error ends sta with exit 1.
proc fail {text} {
  say "FLAT FAIL  $::session: $text"
  write_report
  exit 2
}

proc resident_gb {} {
  if {[catch {open /proc/self/status r} in]} { return "?" }
  set size "?"
  while {[gets $in line] >= 0} {
    if {[regexp {^VmRSS:\s+(\d+) kB} $line -> kilobytes]} { set size [format %.1f [expr {$kilobytes / 1048576.0}]] }
  }
  close $in
  return $size
}

proc banner {title} {
  say ""
  say [string repeat - 76]
  say [format "%-52s %6d s %6s GB" $title [expr {[clock seconds] - $::started}] [resident_gb]]
  say [string repeat - 76]
}

proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  return [list $code $message $text]
}

file delete -force $report $result
say "Flat timing of ctn_node, mode $mode, corner $corner"
say "started [clock format $started -format {%Y-%m-%d %H:%M:%S}] on [info hostname]"

if {$mode ni {func shift}} { fail "FLAT_MODE is '$mode', not func or shift" }
if {$corner ni {SS FF}}    { fail "FLAT_CORNER is '$corner', not SS or FF" }
if {$result eq ""}         { fail "FLAT_RESULT names no result file" }
if {![llength $tiles]}     { fail "FLAT_TILES names no tile instance" }

# A test case may change the inputs first.
if {$case ne ""} {
  say "case     $case"
  if {[catch {source $case} message]} { fail "case $case failed: $message" }
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

banner "Inputs"

set inputs {}
foreach file $libraries { lappend inputs Liberty $file }
lappend inputs "tile netlist" $tile_netlist "top netlist" $top_netlist constraints $sdc
if {!$no_spef} { lappend inputs "tile SPEF" $tile_spef "top SPEF" $top_spef }

set missing 0
if {![llength $libraries]} {
  say "FLAT FAIL  $session: no Liberty file named"
  incr missing
}
foreach {label file} $inputs {
  if {$file eq ""} {
    say "FLAT FAIL  $session: no $label named"
    incr missing
  } elseif {![file readable $file]} {
    say "FLAT FAIL  $session: $label $file not found"
    incr missing
  } else {
    say [format "%-13s %s (%s)" $label $file [clock format [file mtime $file] -format {%Y-%m-%d %H:%M}]]
  }
}
if {$missing} { fail "$missing input(s) missing" }

if {$no_spef} {
  say ""
  say [string repeat * 76]
  say "FLAT NOTE  FLAT_NO_SPEF is set: NO PARASITICS ARE READ. Wires have no delay"
  say "FLAT NOTE  and no capacitance. These figures are for script development only"
  say "FLAT NOTE  and are never sign-off figures."
  say [string repeat * 76]
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

banner "Link"

# The stock libraries' output-pin timing groups warn on every read.
suppress_msg 1212

foreach file $libraries {
  if {[catch {read_liberty $file} message]} { fail "cannot read Liberty $file: $message" }
}
foreach file [list $tile_netlist $top_netlist] {
  if {[catch {read_verilog $file} message]} { fail "cannot read netlist $file: $message" }
}

# Every message from the link is a fault here: an unknown module or port
# would leave part of the node untimed.
lassign [captured {link_design -no_black_boxes ctn_node}] code linked text
foreach line [split [string trim $text] \n] { if {$line ne ""} { say "  $line" } }
if {$code} { fail "link of ctn_node failed: $linked" }
if {!$linked} { fail "link of ctn_node left modules or ports unresolved" }
if {[string trim $text] ne ""} { fail "link of ctn_node reported problems" }

set leaves 0
set unlinked {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  incr leaves
  if {[$instance liberty_cell] eq "NULL"} { lappend unlinked [get_full_name $instance] }
}
$iterator finish
foreach name [lrange $unlinked 0 19] { say "  no Liberty cell: $name" }
if {[llength $unlinked]} { fail "[llength $unlinked] leaf instance(s) without a Liberty cell (black boxes)" }

# The tile must enter as its netlist, once at each expected instance.
set found [lsort [lmap instance [get_cells -quiet *] {
  if {[get_property $instance ref_name] ne "port_tile"} continue
  get_full_name $instance
}]]
set tile_faults 0
foreach name $tiles {
  set instance [get_cells -quiet $name]
  if {$instance eq ""} {
    say "  tile instance $name not found"
    incr tile_faults
  } elseif {[get_property $instance ref_name] ne "port_tile" || ![get_property $instance is_hierarchical]} {
    say "  tile instance $name is [get_property $instance ref_name], not the port_tile netlist"
    incr tile_faults
  }
}
foreach name $found {
  if {$name ni $tiles} {
    say "  unexpected port_tile instance $name"
    incr tile_faults
  }
}
if {$tile_faults} { fail "tile instances differ from the [llength $tiles] expected (FLAT_TILES)" }

say "leaf instances    $leaves"
say "tile instances    [llength $found] of port_tile, linked as a module"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

banner "Parasitics"

proc spef_divider {file} {
  set in [open $file r]
  set divider ""
  for {set count 0} {$count < 50 && [gets $in line] >= 0} {incr count} {
    if {[regexp {^\*DIVIDER\s+(\S+)} $line -> divider]} break
  }
  close $in
  return $divider
}

proc read_parasitics {file args} {
  set divider [spef_divider $file]
  if {$divider ne "/"} { fail "$file has divider '$divider'; only / is read here" }
  lassign [captured {read_spef {*}$args $file}] code message text
  foreach line [split [string trim $text] \n] { if {$line ne ""} { say "  $line" } }
  if {$code} { fail "read_spef $args $file failed: $message" }
  if {[regexp -line {^(Error|Warning).*$} $text problem]} { fail "read_spef $args $file: $problem" }
  say "read $file[expr {[llength $args] ? " $args" : ""}]"
}

if {$no_spef} {
  say "FLAT NOTE  parasitics not read (FLAT_NO_SPEF)"
} else {
  read_parasitics $top_spef
  foreach name $tiles { read_parasitics $tile_spef -path $name }
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

banner "Annotation"

# Drivers without a load (unused macro outputs, spare tie cells, unread
# ports) carry no net in either SPEF and count separately.
proc has_load {name} {
  if {[catch {sta::find_pin $name} pin] || $pin in {NULL ""}} { return 1 }
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

if {$no_spef} {
  say "FLAT NOTE  annotation not checked (FLAT_NO_SPEF)"
} else {
  lassign [captured {report_parasitic_annotation -report_unannotated}] code message text
  if {$code} { fail "report_parasitic_annotation failed: $message" }
  if {![regexp -line {^Found (\d+) unannotated drivers\.$} $text -> unannotated]} {
    fail "unparsed report_parasitic_annotation output"
  }
  if {![regexp -line {^Found (\d+) partially unannotated drivers\.$} $text -> partial]} { set partial 0 }

  set dangling 0
  set loaded {}
  set partial_names {}
  set section ""
  # Drivers stand one space in, and the loads of a partly annotated driver
  # two spaces.
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
      set section [expr {$part eq "" ? "none" : "partial"}]
      continue
    }
    if {![regexp {^ (\S.*)$} $line -> name]} continue
    if {$section eq "partial"} {
      lappend partial_names $name
    } elseif {[has_load $name]} {
      lappend loaded $name
    } else {
      incr dangling
    }
  }
  set counted [expr {[llength $loaded] + $partial}]
  say "unannotated drivers            $unannotated"
  say "  of them without a load       $dangling"
  say "  of them with a load          [llength $loaded]"
  say "partially unannotated drivers  $partial"
  say "allowed (loaded and partial)   $unannotated_limit"
  foreach name [lrange $loaded 0 19] { say "  unannotated: $name" }
  foreach name [lrange $partial_names 0 19] { say "  partial: $name" }
  if {$counted > $unannotated_limit} {
    fail "$counted driver(s) with loads are not fully annotated (at most $unannotated_limit allowed)"
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

banner "Constraints"

# Read as sign-off reads them: the mode and corner are set, and the tree is
# taken as built, so that the port budgets count from the mean arrival.
set ::SIGNOFF_MODE    $mode
set ::SIGNOFF_CORNER  $corner
set ::SIGNOFF_ROLE    [expr {$corner eq "SS" ? "slow" : "fast"}]
set ::clock_tree_built 1
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} { set ::env($name) [set ::$name] }

lassign [captured {source $sdc}] code message text
foreach line [split [string trim $text] \n] { if {$line ne ""} { say "  $line" } }
if {$code} { fail "constraints $sdc failed: $message" }
if {[regexp -line {^(Error|Warning).*$} $text problem]} { fail "constraints $sdc: $problem" }
if {[catch {set_propagated_clock [all_clocks]} message]} { fail "set_propagated_clock failed: $message" }

say "read $sdc with SIGNOFF_MODE $mode, SIGNOFF_CORNER $corner, clock_tree_built 1"
say "clocks propagated: [lsort [lmap clock [all_clocks] { get_name $clock }]]"
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    say "port budgets of $clock count from $pin"
  }
} else {
  say "port budgets count from the clock source (no reference register chosen)"
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

banner "Checks"

lassign [captured {check_setup}] code message text
if {$code} { fail "check_setup failed: $message" }
set findings [string trim $text]
if {$findings eq ""} {
  say "check_setup: no findings"
} else {
  foreach line [split $findings \n] { say "  $line" }
  fail "check_setup is not clean, so part of the design is untimed"
}

# An unconstrained check reads as infinite slack.
proc figure {seconds} {
  if {abs($seconds) > 1e20} { return "" }
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# Endpoints are ranked by their own slack. OpenSTA's path groups left out
# endpoints that its worst slack counts (a set_max_delay into an ICG enable),
# so neither the ranking nor the worst path is taken from them.
proc worst_endpoints {side count} {
  set property [expr {$side eq "max" ? "slack_max" : "slack_min"}]
  set ranked {}
  foreach pin [sta::endpoints] {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    lappend ranked [list $slack $pin]
  }
  return [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]]
}

set figures {}
set rankings {}
foreach {check side} {setup max hold min} {
  if {[catch {
    set wns [figure [sta::worst_slack_cmd $side]]
    set tns [figure [sta::total_negative_slack_cmd $side]]
    set violators [sta::endpoint_violation_count $side]
    set ranking [worst_endpoints $side $path_count]
  } message]} { fail "$check timing failed: $message" }
  if {$wns eq "" || ![llength $ranking]} { fail "no constrained $check path" }

  set pin [lindex $ranking 0 1]
  set ends [sta::find_timing_paths -to $pin -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} { fail "no $check path to [get_full_name $pin]" }
  set end [lindex $ends 0]
  set slack [format %.1f [get_property $end slack]]
  if {abs($slack - $wns) > 0.1} { fail "worst $check path ($slack ps) differs from WNS ($wns ps)" }
  dict set figures $check [list $wns $tns [get_full_name [get_property $end startpoint]] \
                             [get_full_name $pin] $slack $violators]
  dict set rankings $check $ranking
}

banner "Results (ps)"

say [format "%-6s %10s %14s %10s  %s" check WNS TNS violators "worst path"]
foreach check {setup hold} {
  lassign [dict get $figures $check] wns tns start end slack violators
  say [format "%-6s %10s %14s %10s  %s -> %s (%s)" $check $wns $tns $violators $start $end $slack]
}

foreach {check side} {setup max hold min} {
  set pin [lindex [dict get $rankings $check] 0 1]
  banner "Worst $check path"
  lassign [captured {report_checks -to $pin -path_delay $side -group_path_count 1 -sort_by_slack \
                       -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1}] \
    code message text
  if {$code} { fail "report_checks -path_delay $side failed: $message" }
  foreach line [split [string trimright $text] \n] { say $line }

  banner "Worst $path_count $check endpoints"
  say [format "%10s  %s" slack endpoint]
  foreach entry [dict get $rankings $check] {
    lassign $entry slack pin
    say [format "%10.1f  %s" $slack [get_full_name $pin]]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

banner "Verdict"

set missed {}
foreach check {setup hold} {
  lassign [dict get $figures $check] wns tns start end slack violators
  if {$wns < 0} {
    say "FLAT MISS  $session: $check WNS $wns ps, TNS $tns ps, $violators endpoint(s)"
    lappend missed $check
  }
}
set status [expr {[llength $missed] ? "MISS" : "MET"}]
if {$no_spef} { set status "$status-NOSPEF" }
if {!$no_spef && ![llength $missed]} { say "FLAT PASS  $session: setup and hold met" }
if {$no_spef && ![llength $missed]} { say "FLAT NOTE  $session: met without parasitics (development only)" }
say "run time [expr {[clock seconds] - $started}] s"
write_report

# mode, corner, setup WNS, TNS and violators, hold WNS, TNS and violators,
# status, then the worst setup and hold paths (startpoint, endpoint, slack)
lassign [dict get $figures setup] setup_wns setup_tns setup_start setup_end setup_slack setup_violators
lassign [dict get $figures hold] hold_wns hold_tns hold_start hold_end hold_slack hold_violators
set out [open $result w]
puts $out [join [list $mode $corner $setup_wns $setup_tns $setup_violators \
                   $hold_wns $hold_tns $hold_violators $status \
                   $setup_start $setup_end $setup_slack $hold_start $hold_end $hold_slack] \t]
close $out

exit [expr {[llength $missed] ? 3 : 0}]
