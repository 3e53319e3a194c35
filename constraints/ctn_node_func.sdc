# ============================================================================
# ctn_node_func.sdc
# Combining node constraints, functional mode
# ============================================================================

# Times in ps and loads in fF, whichever library the session reads first
set_cmd_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_net -period 909   [get_ports clk_net]
create_clock -name pclk    -period 10000 [get_ports pclk]

foreach clock {clk_net pclk} {
  set_clock_uncertainty -setup 27 [get_clocks $clock]
  set_clock_uncertainty -hold  8  [get_clocks $clock]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they are derated twice as much.
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

if {[info exists ::SIGNOFF_MODE]} {
  # Sign-off times the functional mode with the scan multiplexers and the
  # clock-gate test enables switched off.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The flow leaves scan_en free so that the shift paths get hold repair.
  # Its setup is timed at the shift clock by the shift constraints, which
  # leave it free too; at the functional clock it is not timed for setup.
  set_false_path -setup -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set child_inputs   [get_ports child* -filter "direction == input"]
set child_outputs  [get_ports child* -filter "direction == output"]
set parent_inputs  [get_ports {parent_* rst_net_n} -filter "direction == input"]
set parent_outputs [get_ports parent_* -filter "direction == output"]
set apb_inputs     [get_ports apb_* -filter "direction == input"]
set apb_outputs    [get_ports apb_* -filter "direction == output"]

# Chain 16 holds the pclk registers, chains 0 to 15 the clk_net registers.
set scan_net_inputs  [get_ports scan_en]
set scan_net_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_net_inputs  [get_ports "scan_in\[$chain\]"]
  lappend scan_net_outputs [get_ports "scan_out\[$chain\]"]
}
set scan_apb_inputs  [get_ports {scan_in[16]}]
set scan_apb_outputs [get_ports {scan_out[16]}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk_net pclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]

set_load 4 $child_outputs
set_load 8 $parent_outputs
set_load 5 $apb_outputs
set_load 4 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# clk_net interfaces
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the top's own registers. The
# tree hangs them on a branch equal to a tile branch plus the tile's own
# insertion delay, so the same reference holds at the tiles' port registers.
source /opt/signoff/sdc.tcl
set net_reference [at_mean_arrival clk_net]

# The neighbours' registers may be clocked up to 20 ps from that arrival
# (integration notes), so each link budget grows by 20 ps and each minimum
# delay falls to -20 ps.
set neighbour_mismatch 20

set_input_delay  {*}$net_reference -max [expr {364 + $neighbour_mismatch}] $child_inputs
set_input_delay  {*}$net_reference -min [expr {-$neighbour_mismatch}]      $child_inputs
set_output_delay {*}$net_reference -max [expr {364 + $neighbour_mismatch}] $child_outputs
set_output_delay {*}$net_reference -min [expr {-$neighbour_mismatch}]      $child_outputs

set_input_delay  {*}$net_reference -max [expr {500 + $neighbour_mismatch}] $parent_inputs
set_input_delay  {*}$net_reference -min [expr {-$neighbour_mismatch}]      $parent_inputs
set_output_delay {*}$net_reference -max [expr {500 + $neighbour_mismatch}] $parent_outputs
set_output_delay {*}$net_reference -min [expr {-$neighbour_mismatch}]      $parent_outputs

# The scan ports carry nothing while scan_en is held low. A budget of 100 ps
# keeps their paths timed without exceptions and leaves 782 ps for the chain
# wires between the north edge and the outermost tiles.
set_input_delay  {*}$net_reference -max 100 $scan_net_inputs
set_input_delay  {*}$net_reference -min 0   $scan_net_inputs
set_output_delay {*}$net_reference -max 100 $scan_net_outputs
set_output_delay {*}$net_reference -min 0   $scan_net_outputs

# ----------------------------------------------------------------------------
# pclk interfaces
# ----------------------------------------------------------------------------

set apb_reference [at_mean_arrival pclk]

set_input_delay  {*}$apb_reference -max 5000 $apb_inputs
set_input_delay  {*}$apb_reference -min 0    $apb_inputs
set_output_delay {*}$apb_reference -max 5000 $apb_outputs
set_output_delay {*}$apb_reference -min 0    $apb_outputs

set_input_delay  {*}$apb_reference -max 100 $scan_apb_inputs
set_input_delay  {*}$apb_reference -min 0   $scan_apb_inputs
set_output_delay {*}$apb_reference -max 100 $scan_apb_outputs
set_output_delay {*}$apb_reference -min 0   $scan_apb_outputs

# ----------------------------------------------------------------------------
# Crossings between clk_net and pclk
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Every crossing is either a two-flop
# synchronizer (the four-phase handshake's request and acknowledge, the
# event toggles) or handshake data that is held stable while the request is
# up. Each is bounded to one clk_net period, so that the data settles before
# the synchronized request can sample it, and its hold check, which compares
# unrelated edges, is removed.
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk]    -to [get_clocks clk_net]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_net] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk]    -to [get_clocks clk_net]
set_false_path -hold -from [get_clocks clk_net] -to [get_clocks pclk]
