# ============================================================================
# port_tile_shift.sdc
# Port tile constraints, scan shift mode
# ============================================================================

# Times in ps and loads in fF, whichever library the session reads first
set_cmd_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk_net -period 10000 [get_ports clk_net]
set_clock_uncertainty -setup 27 [get_clocks clk_net]
set_clock_uncertainty -hold  8  [get_clocks clk_net]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode. scan_en is left free and timed as a data input at the shift
# clock, with the budget of every other input: its paths to the scan
# multiplexers' select pins and to the clock gates' test enables are timed,
# so a tester may change it within the input budget after a shift edge and
# capture at the next edge. With scan_en free, the timer also times the
# functional paths into the multiplexers at the shift clock, and takes the
# clock through every clock gate whatever its enables.

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk_net]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
}

set_load 4 [get_ports {child_flit_credit child_rel_valid child_rel_data[*]}]
set_load 4 [get_ports {vec_out_* rel_out_* note_out_*}]
set_load 8 [get_ports {req_*}]
set_load 4 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port gets 4 ns of the 10 ns shift cycle, counted from the mean clock
# arrival at the tile's registers.
source /opt/signoff/sdc.tcl
set reference [at_mean_arrival clk_net]

set data_inputs [all_inputs -no_clocks]

set_input_delay  {*}$reference -max 4000 $data_inputs
set_input_delay  {*}$reference -min 0    $data_inputs
set_output_delay {*}$reference -max 4000 [all_outputs]
set_output_delay {*}$reference -min 0    [all_outputs]
