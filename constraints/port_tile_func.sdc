# ============================================================================
# port_tile_func.sdc
# Port tile constraints, functional mode
# ============================================================================

# Times in ps and loads in fF, whichever library the session reads first
set_cmd_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set period 909

create_clock -name clk_net -period $period [get_ports clk_net]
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

if {[info exists ::SIGNOFF_MODE]} {
  # Sign-off times the functional mode with the scan multiplexers and the
  # clock-gate test enables switched off.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The flow leaves scan_en free so that the shift paths get hold repair.
  # Its setup is timed at the shift clock by the shift constraints, which
  # leave it free too; at the functional clock it is not timed for setup.
  # The tile's timing views keep its setup arcs (TIMING_VIEW), so that the
  # top's shift mode times scan_en into the tiles.
  if {![info exists ::env(TIMING_VIEW)]} {
    # scan_en's setup is not timed at the functional clock in the flow
    set_false_path -setup -from [get_ports scan_en]
  }
}

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

# facing edge
set child_inputs   [get_ports {child_flit_valid child_flit_data[*]}]
set child_outputs  [get_ports {child_flit_credit child_rel_valid child_rel_data[*]}]

# outer and inner edges, registered at both ends
set chain_inputs   [get_ports {vec_in_* rel_in_* note_in_*}]
set chain_outputs  [get_ports {vec_out_* rel_out_* note_out_*}]

# inner edge, crossing the strip to the top logic
set strip_inputs   [get_ports {sweep_* rst_in_n}]
set strip_outputs  [get_ports {req_*}]

# inner edge, tied off at the top
set strap_inputs   [get_ports {tile_index[*]}]

set scan_inputs    [get_ports {scan_en scan_in[*]}]
set scan_outputs   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# A timing view for the top is written without drivers, which the top has
# itself, so that no arc carries the driver's delay twice.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk_net]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
}

set_load 4 $child_outputs
set_load 4 $chain_outputs
set_load 8 $strip_outputs
set_load 4 $scan_outputs

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the tile's registers, which
# the top's balanced tree makes equal for every tile and for its own branch.
#
# Usable cycle: 909 - 27 (uncertainty) = 882 ps.
#
# Chained buses (vec, rel, note) go register to register between two tiles
# across one channel of at most 10 um:
#   channel wire and one repeater at SS              25
#   skew and derate between neighbouring branches    57
#   inside the sending tile (clock to pin)          400
#   inside the receiving tile (pin to setup)        400
#   external delay on each side: 882 - 400 =        482
#
# Request and sweep buses and the reset cross up to eight tiles (about
# 600 um) on M6 with repeaters every 75 um or so:
#   repeated wire, drops and derate at SS           350
#   register end in the top logic                   100
#   skew and derate, top branch to tile branch       60
#   inside the tile                                 372
#   external delay: 350 + 100 + 60 =                510
#
# Child link: the top's budget of 364 ps and the neighbours' clock mismatch
# of 20 ps, plus what the top's own path takes from each child input's
# window. The tile pins sit 2 um from the die pins with only the port
# buffers between, but the top's clock paths are long (about 780 ps to its
# registers at SS) and the 5% derates count on the whole of them, since the
# budgets' reference register shares no credited path with a tile's clock
# pin. Measured on node-24n against tile-11 (signoff-node24n and
# signoff-tile-6): child_flit_valid had +60.1 ps of setup at SS in the tile
# and -22.7 ps at the top (tile 8), so the top takes 83 ps of setup; the
# child data inputs lost 13 to 51 ps of hold at FF (36 ps at the median).
#   input maximum: 384 + 83 + 13 of margin =                   480
#   child_flit_valid minimum: -20 - 51 - 4 of margin =         -75
# child_flit_valid is the one input whose window the top cannot move: it
# feeds the ingress clock gates, which sit early in the tree on purpose,
# and at the top it missed setup at SS and hold at FF together. Its hold
# therefore stays in the tile. The data inputs have 75 ps or more of setup
# in hand at the top, which gives them their hold delay at FF (minimum
# -20 ps here).
#
# Tile index: the top ties it off beside the pin, and it never switches.
# 100 ps cover the tie cell and its wire.
#
# Scan ports carry nothing while scan_en is held low, and take the strip
# budget so that their paths are timed without exceptions.

source /opt/signoff/sdc.tcl
set reference [at_mean_arrival clk_net]

# The child's registers may be clocked up to 20 ps from the tile's (the
# integration notes' mismatch), as at the node's pins; the inputs carry the
# top's share as well (see above).
set_input_delay  {*}$reference -max 480 $child_inputs
set_input_delay  {*}$reference -min -20 [get_ports {child_flit_data[*]}]
set_input_delay  {*}$reference -min -75 [get_ports child_flit_valid]
set_output_delay {*}$reference -max 384 $child_outputs
set_output_delay {*}$reference -min -20 $child_outputs

set_input_delay  {*}$reference -max 482 $chain_inputs
set_input_delay  {*}$reference -min 0   $chain_inputs
set_output_delay {*}$reference -max 482 $chain_outputs
set_output_delay {*}$reference -min 0   $chain_outputs

set_input_delay  {*}$reference -max 510 $strip_inputs
set_input_delay  {*}$reference -min 0   $strip_inputs
set_output_delay {*}$reference -max 510 $strip_outputs
set_output_delay {*}$reference -min 0   $strip_outputs

set_input_delay  {*}$reference -max 100 $strap_inputs
set_input_delay  {*}$reference -min 0   $strap_inputs

set_input_delay  {*}$reference -max 510 $scan_inputs
set_input_delay  {*}$reference -min 0   $scan_inputs
set_output_delay {*}$reference -max 510 $scan_outputs
set_output_delay {*}$reference -min 0   $scan_outputs
