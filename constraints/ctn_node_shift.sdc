# ============================================================================
# ctn_node_shift.sdc
# Combining node constraints, scan shift mode
# ============================================================================

# Times in ps and loads in fF, whichever library the session reads first
set_cmd_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_net -period 10000 [get_ports clk_net]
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

# Shift mode. scan_en is left free and timed as a data input at the shift
# clock, with the budget of every other input: its paths to the scan
# multiplexers' select pins and to the clock gates' test enables are timed,
# so a tester may change it within the input budget after a shift edge and
# capture at the next edge. With scan_en free, the timer also times the
# functional paths into the multiplexers at the shift clock, and takes the
# clock through every clock gate whatever its enables.

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

# Chain 16 and the APB interface belong to pclk, every other port to clk_net.
set apb_inputs   [get_ports {apb_* scan_in[16]} -filter "direction == input"]
set apb_outputs  [get_ports {apb_* scan_out[16]} -filter "direction == output"]
set net_inputs   [get_ports {child* parent_* rst_net_n scan_en} -filter "direction == input"]
set net_outputs  [get_ports {child* parent_*} -filter "direction == output"]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend net_inputs  [get_ports "scan_in\[$chain\]"]
  lappend net_outputs [get_ports "scan_out\[$chain\]"]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk_net pclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]

set_load 4 [get_ports child* -filter "direction == output"]
set_load 8 [get_ports parent_* -filter "direction == output"]
set_load 5 [get_ports apb_* -filter "direction == output"]
set_load 4 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port gets 4 ns of the 10 ns shift cycle, counted from the mean clock
# arrival at the registers of its clock.
source /opt/signoff/sdc.tcl
set net_reference [at_mean_arrival clk_net]
set apb_reference [at_mean_arrival pclk]

set_input_delay  {*}$net_reference -max 4000 $net_inputs
set_input_delay  {*}$net_reference -min 0    $net_inputs
set_output_delay {*}$net_reference -max 4000 $net_outputs
set_output_delay {*}$net_reference -min 0    $net_outputs

set_input_delay  {*}$apb_reference -max 4000 $apb_inputs
set_input_delay  {*}$apb_reference -min 0    $apb_inputs
set_output_delay {*}$apb_reference -max 4000 $apb_outputs
set_output_delay {*}$apb_reference -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Crossings between clk_net and pclk
# ----------------------------------------------------------------------------

# The clocks stay asynchronous in shift, and no chain crosses between them.
# The functional crossings keep their bound of one clk_net period (two-flop
# synchronizers and handshake data held while the request is up), and their
# hold check, which compares unrelated edges, is removed.
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk]    -to [get_clocks clk_net]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_net] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk]    -to [get_clocks clk_net]
set_false_path -hold -from [get_clocks clk_net] -to [get_clocks pclk]

# scan_en is a clk_net input that also drives the scan flops and clock-gate
# test enables of pclk's registers (chain 16 and the APB side). The
# integration notes let it change up to 4 ns after a clk_net edge; pclk runs
# at the same 10 ns in shift mode but at no fixed phase to clk_net, so the
# pclk registers are promised the new value at the first pclk edge that comes
# one shift cycle or more after that clk_net edge. Its bound into the pclk
# registers is therefore one shift cycle, in place of the crossing bound of
# one clk_net period above, which its 4 ns budget alone exceeds (172 pclk
# endpoints at -4.56 ns at SS in the sign-off run of node-34). A port is more
# specific than a clock, so this bound takes precedence for scan_en alone.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk]
