# ============================================================================
# power_ratios.tcl
# Typical-corner power of one level per activity file
# ============================================================================

proc give_up {message} {
  puts "POWER ERROR $message"
  exit 1
}

foreach name {POWER_LEVEL POWER_DB POWER_LIBS POWER_RC POWER_PERIOD_PS POWER_JOBS POWER_OUT} {
  if {![info exists ::env($name)]} { give_up "$name not set" }
}
set level $::env(POWER_LEVEL)

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

foreach lib $::env(POWER_LIBS) {
  if {![file readable $lib]} { give_up "Liberty file $lib not readable" }
  read_liberty $lib
}

if {![file readable $::env(POWER_DB)]} { give_up "database $::env(POWER_DB) not readable" }
read_db $::env(POWER_DB)
set block [ord::get_db_block]
if {[$block getName] ne $level} { give_up "database holds [$block getName], not $level" }

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set period [expr {$::env(POWER_PERIOD_PS) * 1e-12 / [sta::time_ui_sta 1.0]}]
create_clock -name clk_net -period $period [get_ports clk_net]
if {[llength [get_ports -quiet pclk]]} {
  create_clock -name pclk -period [expr {10000e-12 / [sta::time_ui_sta 1.0]}] [get_ports pclk]
  set_clock_groups -asynchronous -group clk_net -group pclk
}

# Clocks are propagated only through a built tree. Before clock tree
# synthesis clk_net is one net with thousands of sinks, whose estimated slew
# would inflate the internal power of the flops.
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} { incr tree_buffers }
}
if {$tree_buffers > 0} {
  set_propagated_clock [all_clocks]
  puts "POWER clocks propagated through $tree_buffers tree buffers"
} else {
  puts "POWER clocks ideal, no clock tree in the database"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set spef [file rootname $::env(POWER_DB)].spef
set placed 0
set leaves 0
foreach inst [$block getInsts] {
  incr leaves
  if {[$inst isPlaced]} { incr placed }
}
if {[file readable $spef]} {
  read_spef $spef
  puts "POWER parasitics from $spef"
} elseif {$leaves > 0 && $placed == $leaves} {
  source $::env(POWER_RC)
  estimate_parasitics -placement
  puts "POWER parasitics estimated from placement"
} else {
  puts "POWER parasitics none, $placed of $leaves instances placed: pin loads only"
}

# ----------------------------------------------------------------------------
# Instances outside the standard-cell figure
# ----------------------------------------------------------------------------

set srams {}
set abstracts {}
foreach inst [get_cells *] {
  set ref [get_property $inst ref_name]
  if {[string match fakeregfile_* $ref] || [string match fakeram7_* $ref]} {
    lappend srams $inst
  } elseif {$ref eq "port_tile"} {
    lappend abstracts $inst
  }
}

proc group_power {insts scene} {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [lindex [sta::instance_power $inst $scene] 3]}]
  }
  return $sum
}

# ----------------------------------------------------------------------------
# Power per activity file
# ----------------------------------------------------------------------------

set scene [sta::cmd_scene]
set out [open $::env(POWER_OUT) w]
set annotation_report [file rootname $::env(POWER_OUT)].annotation
foreach {label saif} $::env(POWER_JOBS) {
  if {![file readable $saif]} { give_up "activity file $saif not readable" }
  read_saif -scope $level $saif

  report_activity_annotation > $annotation_report
  set annotated -1
  set report [open $annotation_report]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^saif\s+(\d+)} [string trim $line] -> count]} { set annotated $count }
  }
  close $report
  if {$annotated < 0} { give_up "$label: no saif line in report_activity_annotation" }

  set power [sta::design_power $scene]
  if {[llength $power] != 24} { give_up "$label: design_power gave [llength $power] values" }
  foreach value $power {
    if {![string is double -strict $value] || [string match *nan* [string tolower $value]]} {
      give_up "$label: design_power gave $value"
    }
  }
  lassign $power - - total_leakage total
  set sram [group_power $srams $scene]
  set abstract [group_power $abstracts $scene]
  set std [expr {$total - $sram - $abstract}]

  puts $out [format "RESULT %s annotated %d total %.6e std %.6e sram %.6e abstract %.6e sequential %.6e\
                     combinational %.6e clock %.6e macro %.6e leakage %.6e srams %d" \
                $label $annotated $total $std $sram $abstract [lindex $power 7] [lindex $power 11] \
                [lindex $power 15] [lindex $power 19] $total_leakage [llength $srams]]
  flush $out
  puts [format "POWER %s %s total %.4e W, standard cells %.4e W, SRAMs %.4e W, %d pins annotated" \
          $level $label $total $std $sram $annotated]
}
close $out
