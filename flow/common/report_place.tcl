# ============================================================================
# report_place.tcl
# Placed area, slow-corner timing and congestion
# ============================================================================

# The flow's session holds both corners and reports their worst. This one
# loads the slow corner alone, as sign-off's setup run does, with scan_en
# free as in the flow, so scan flops and clock gates are timed.
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $results/3_place.odb
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set cells 0
set area  0.0
set macro_area 0.0
set flops 0
set gates 0
set vt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $size}]; continue }
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + $size}]
  if {[string match SDFH* [$master getName]]} { incr flops }
  if {[string match ICG* [$master getName]]} { incr gates }
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} { dict incr vt $flavour }
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "cells          %d (scan flops %d, clock gates %d)" $cells $flops $gates]
puts [format "cell area      %.0f um2" $area]
puts [format "macro area     %.0f um2" $macro_area]
puts [format "core area      %.0f um2" $core_area]
puts [format "utilization    %.1f%% of the core less macros" [expr {100.0 * $area / ($core_area - $macro_area)}]]
dict for {flavour count} $vt {
  puts [format "Vt %-4s        %d cells, %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# paths into scan flops and into clock-gate enables
set scan_d [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ SDFH*"] -filter "name == D"]
set gate_e [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ ICG*"] -filter "name == ENA"]
report_checks -path_delay max -to $scan_d -digits 1
report_checks -path_delay max -to $gate_e -digits 1
report_check_types -max_slew -max_capacitance -max_fanout

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

puts "global route for congestion"
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $reports/place_congestion.rpt
