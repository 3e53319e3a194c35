# ============================================================================
# view_probe.tcl
# One setup arc of the tile's timing view, read again with and without the
# constraints' derates and at two input slews
# ============================================================================

# The session is that of flow/common/write_abstract.tcl (one corner, the
# routed tile with its extraction, constraints without drivers, no source
# latency). The path from port VIEW_PROBE_FROM to pin VIEW_PROBE_TO is
# reported three times: with the constraints' derates at zero input slew
# (write_timing_model's own input), with the derates at VIEW_PROBE_SLEW ps,
# and without derates at zero slew. The view's setup value for the port is
# data arrival - clock arrival at the gate or register + library setup
# time (the target clock path's arrival, which leaves out the edge).
set corner  $::env(VIEW_CORNER)
set results $::env(RESULTS_DIR)
source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $results/6_final.odb
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef
set_clock_latency -source 0 [all_clocks]

set from [get_ports $::env(VIEW_PROBE_FROM)]
set to   [get_pins $::env(VIEW_PROBE_TO)]
if {[llength $from] != 1 || [llength $to] != 1} {
  error "view_probe: VIEW_PROBE_FROM and VIEW_PROBE_TO must name one port and one pin"
}
set_input_delay 0 -clock clk_net $from
set slew $::env(VIEW_PROBE_SLEW)

proc probe_arc {what} {
  upvar from from to to
  set ends [find_timing_paths -from $from -to $to -path_delay max]
  if {[llength $ends] != 1} { error "view_probe: no path for $what" }
  set end [lindex $ends 0]
  set arrival [$end data_arrival_time]
  set clock [sta::time_sta_ui [[$end target_clk_path] arrival]]
  set margin [sta::time_sta_ui [$end margin]]
  puts [format "view_probe: %-28s data %6.1f ps, clock %6.1f ps, setup %5.1f ps, arc %6.1f ps" \
    $what [sta::time_sta_ui $arrival] $clock $margin \
    [expr {[sta::time_sta_ui $arrival] - $clock + $margin}]]
  report_checks -from $from -to $to -format full_clock_expanded -digits 1 -fields {slew}
}
probe_arc "derated, slew 0"
set_input_transition $slew $from
probe_arc "derated, slew $slew ps"
set_input_transition 0 $from
unset_timing_derate
probe_arc "not derated, slew 0"
