# ============================================================================
# write_abstract.tcl
# Port tile LEF and one corner's timing view
# ============================================================================

# Each Liberty view is written in a session with its own corner alone: with
# several corners loaded, the fast view gets the slow clock-to-output. The
# constraints are read without drivers, since the top has its own and the
# model would otherwise count a driver's delay into every arc.
set corner  $::env(VIEW_CORNER)
set results $::env(RESULTS_DIR)

source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
# The routed tile is read with its extracted parasitics and its built tree,
# so that every arc carries the tile's own clock insertion delay. The placed
# tile serves the top's placement with ideal clocks.
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "3_place"}]
read_db $results/$stage.odb

set ::env(TIMING_VIEW) 1
if {$stage eq "6_final"} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $results/6_final.spef
  # The top's tree allows for this: its register branch is matched to a
  # tile branch plus the tile's own insertion delay (TILE_CLOCK_LATENCY).
  # The top's configuration reads the figure from this file.
  set latency [mean_clock_arrival clk_net]
  puts [format "views: %s insertion delay, mean arrival at the registers %.1f ps" $corner $latency]
  set out [open $results/port_tile_latency_$corner.txt w]
  puts $out [format "%.1f" $latency]
  close $out
} else {
  read_sdc $::env(FLOW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# The top supplies the source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name port_tile_$corner -cell_name port_tile \
  $results/port_tile_$corner.lib

# write_timing_model leaves the constraints' 5% derates out of the setup
# and hold arcs of the inputs (view-probe-1: child_flit_valid's setup arc
# 86.7 ps in the view, 101.8 ps with the derates, 106.7 ps in flat timing
# flat-4), and the top's own derates do not reach a timing check. Each
# input's setup and hold arcs, rise and fall, therefore get the difference
# that the derates make to that input's worst slack in this session, from
# the clock's ideal edge: slack without derates minus slack with them
# (flow/common/view_derate.tcl).
source flow/common/view_derate.tcl
view_derate_correct $results/port_tile_$corner.lib clk_net

# write_timing_model gives the tile's pins no slew limit, so neither the
# top's repair nor sign-off judged the slew at a tile pin: node-32's scan_en
# feeds along the strip reached tiles 9 to 11 at 581 to 1,024 ps on the
# global route's estimate with no violation counted. The view takes the
# cell libraries' default limit (default_max_transition 320 ps), which the
# tile's input buffers are characterized to.
set fh [open $results/port_tile_$corner.lib r]
set text [read $fh]
close $fh
if {![regsub {(\n\s*time_unit\s*:\s*"1ps"\s*;)} $text "\\1\n  default_max_transition : 320;" text]} {
  error "views: no time_unit of 1ps in port_tile_$corner.lib"
}
set fh [open $results/port_tile_$corner.lib w]
puts -nonewline $fh $text
close $fh

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/port_tile.lef
}
