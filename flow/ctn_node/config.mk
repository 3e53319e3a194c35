# ============================================================================
# config.mk
# Combining node flow settings
# ============================================================================

export DESIGN_NAME     = ctn_node
export DESIGN_NICKNAME = ctn_node
export PLATFORM        = asap7
export WORK_HOME       = build/ctn_node

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The port tile enters as its abstract: LEF and one Liberty view per corner
# from the routed tile of flow variant TILE_VARIANT (base, or a variant of
# make refinish-port_tile).
TILE_VARIANT ?= base
TILE_VIEWS = build/port_tile/results/asap7/port_tile/$(TILE_VARIANT)
SRAM_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef \
                         $(TILE_VIEWS)/port_tile.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TILE_VIEWS)/port_tile_slow.lib
export GDS_ALLOW_EMPTY = fake.*
# The routed tile's layout is merged into the top's GDS.
export ADDITIONAL_GDS  = $(TILE_VIEWS)/6_final.gds

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The tile's RTL stays out: its Liberty view stands for it.
export VERILOG_FILES = $(sort $(wildcard rtl/ctn_*.v))

export SDC_FILE               = constraints/ctn_node_func.sdc
export FLOW_SDC               = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 909

export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# ABC's area script maps with 'map' against the clock period, where its
# speed script (&nf) built stage B's 64-bit add and comparator partly as a
# ripple of MAJ cells: on the netlist without wires the lane path went from
# 167 ps to 316 ps of slack, for 5.5% more cells (runs synth-abc, node-12).
export ABC_AREA       = 1

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/port_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/port_tile_fast.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# 16 tiles, 16 channels of 6.264 um, a top logic region of 106.92 um and
# margins of 2.16 um; the core is 289 row pairs high, one row inside the die
# at the top and bottom
export DIE_AREA  = 0 0    1604.232 156.600
export CORE_AREA = 0 0.27 1604.232 156.330

export POST_FLOORPLAN_TCL   = flow/ctn_node/floorplan.tcl
export MACRO_PLACEMENT_TCL  = flow/ctn_node/macros.tcl

# The stock macro placer runs after the script and checks each macro with
# its halo against the core: with a 1 um halo the tiles fit, and with every
# macro fixed it places nothing.
export MACRO_PLACE_HALO     = 1 1
export POST_MACRO_PLACE_TCL = flow/common/check_macros.tcl
export PDN_TCL              = flow/ctn_node/pdn.tcl
export POST_PDN_TCL         = flow/common/check_supply.tcl

# Rows are cut 1 um beside a macro, which leaves 4 um of rows in each
# channel for repeaters, and half a row pair above and below.
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.27

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/ctn_node/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = flow/ctn_node/pins.tcl

# The top logic region must hold the top's 7,600 um2 of cells. With a
# density computed from the whole strip's utilization (0.43 from
# PLACE_DENSITY_LB_ADDON 0.22, node-12), about 4,000 logic cells spilled
# into the channels and the rows beside tiles 5 to 10, and their wires over
# tile 7, where M6 is the only horizontal layer, overflowed global routing
# (465 placed, up to 3,782 after the tree). At 0.68 the region holds them
# and the placed global route has no overflow (node-13).
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL  = flow/ctn_node/gather.tcl
export TNS_END_PERCENT        = 100

# The flow's metrics report after resizing ran for over 16 minutes on the
# top without ending.
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Nets whose loads stand near Liberty's slew limit on the global route's
# estimate are split ahead of the detailed route (flow/ctn_node/grt_split.tcl):
# a net found by name (node-24's net20097) was named anew by the next
# placement and routed unsplit, with 33 pins at 448.6 ps (node-29).
export POST_GLOBAL_ROUTE_TCL = flow/ctn_node/grt_split.tcl
# A net is split when its worst load slew on the estimate, at either corner,
# is at least GRT_SPLIT_SLEW ps and it has at least GRT_SPLIT_MIN_LOADS
# loads. node-24's net20097 read 272.0 ps there and 341 to 378 ps routed.
# node-34 split 5 nets; net20566 (116 loads) stood under the threshold on
# the estimate and at 341.5 ps at sign-off (SS), a listed miss.
export GRT_SPLIT_SLEW      = 250
export GRT_SPLIT_MIN_LOADS = 8

# The router runs passes 0 to DETAILED_ROUTE_END_ITERATION in one run, and
# writes its database after each pass (flow/ctn_node/drt_snapshots.tcl), so
# that a route stopped for time goes on from its last whole pass
# (make reroute-finish-ctn_node). node-29 routed to 25,259, 3,796, 2,971,
# 123, 8, 1, 1 and 0 violations after passes 0 to 7 in 3 h 37 min on 8
# threads; node-34 to 25,137, 4,198, 3,119, 188, 7 and, in the router's
# last iterations, 0 in 1 h 19 min on 14 threads. Further passes on a
# routed top in a new run stopped on pins without an access point
# (DRT-1231, node-24x).
export DETAILED_ROUTE_END_ITERATION = 11
export PRE_DETAIL_ROUTE_TCL         = flow/ctn_node/drt_snapshots.tcl

# Ahead of the fillers: the supply pins of the clock hooks' cells are
# joined, and the ECO stage mends slew and setup by threshold-voltage swaps
# alone, which change no outline, pin or wire, so the top is not routed
# again. Hold stays as it is (no buffers without a new route).
export PRE_FILLCELL_TCL      = flow/ctn_node/pre_fill.tcl
export ECO_SLEW_SWAP_MARGIN  = 20
export ECO_REPAIR_ELECTRICAL = 0
export ECO_REPAIR_TIMING     = vt
# Setup swaps spare hold (flow/common/eco.tcl): a cell with less than 30 ps
# of hold slack is swapped one per failing path and round, in up to six
# rounds (node-24e).
export ECO_VT_HOLD_ROOM      = 30
export ECO_VT_ROUNDS         = 6
# Hold by threshold voltage afterwards (flow/common/eco.tcl): each failing
# hold path slows its one data cell with the most setup in hand (at least
# 30 ps), in up to three rounds (SLVT to LVT to RVT).
export ECO_VT_HOLD_ROUNDS    = 3
export ECO_VT_SETUP_ROOM     = 30
# The trunk is trimmed on the extracted layout first, by threshold voltage
# (flow/ctn_node/trunk_trim.tcl: node-19's routed tile pins spread 81.7 ps
# at SS against 3.1 ps estimated at the tree stage).
export ECO_CLOCK_TCL         = flow/ctn_node/trunk_trim.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The hooks build the trunk to the tile clock pins and leave the tree
# builder only the top's registers, whose branch is delayed by the tiles'
# own insertion delay. Setup and hold are repaired in the hook once the
# constraints are read again with the tree's mean arrival.
export PRE_CTS_TCL            = flow/ctn_node/clock_tree.tcl
export POST_CTS_TCL           = flow/ctn_node/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The tiles' insertion delay in ps at each corner, from their clock pin to
# the mean arrival at their registers, as the routed tile's views write it
# (make views-port_tile). Empty without the views, which the tree stage
# then refuses (flow/ctn_node/post_cts.tcl).
TILE_LATENCY_SLOW = $(TILE_VIEWS)/port_tile_latency_slow.txt
TILE_LATENCY_FAST = $(TILE_VIEWS)/port_tile_latency_fast.txt
export TILE_CLOCK_LATENCY ?= $(if $(wildcard $(TILE_LATENCY_SLOW)),slow $(file < $(TILE_LATENCY_SLOW))) \
                            $(if $(wildcard $(TILE_LATENCY_FAST)),fast $(file < $(TILE_LATENCY_FAST)))

# Gates whose branch is left early by flow/common/balance_gates.tcl, for
# useful skew. The lane-operation copies of stage A launch its longest
# paths; on node-19's routed tree their old shared gate stood 113.5 ps
# after the lane gates at SS (signoff-node19p). The copies' inputs come
# from the tiles' pins through a three-bit decode. The capture gate's
# registers launch stage A too: on node-22 balancing gave that gate two
# delay buffers at the tree stage, and routed its registers stood 25 ps
# after the lane gates' at SS; the captured data into stage A failed by
# 92.2 ps (west) and 46.8 ps (east), while stage B after it kept 84.4 ps
# and the tiles' paths into the capture registers 272.3 ps at SS and
# 3.1 ps of hold at FF, which hold repair may take from that setup margin
# (signoff-node22p).
export CLOCK_EARLY_GATES = u_vec_capture.u_cg_select.* u_vec_capture.u_cg_capture.*

# Margins of the slew and capacitance repair, in percent of Liberty's
# limits, at placement and again after the tree (flow/ctn_node/post_cts.tcl):
# with none, 98 pins of node-22's routed reset tree stood over the 320 ps
# slew limit at SS (signoff-node22p).
export SLEW_MARGIN = 30
export CAP_MARGIN  = 20

# Share of failing endpoints for repair after the tree and after global
# routing (flow/ctn_node/repair_share.tcl, run node-12)
export REPAIR_TNS_END_PERCENT = 5
export PRE_GLOBAL_ROUTE_TCL   = flow/ctn_node/repair_share.tcl

# Repair after the tree. In node-12, whose registers were spread over 122 ps
# at FF and clocked 23 ps before the tiles' registers, hold repair stopped at
# the buffer limit (RSZ-0060, 18,848 buffers). On node-16's tree, with the
# register branch matched to the tiles at both corners, it found 6,464
# endpoints under the 15 ps margin, inserted 6,847 buffers in 4 minutes and
# left 141 misses at FF, worst -32.3 ps on the parent release inputs (a
# scratch run on node-16's tree database). Repair after global routing stays
# off: the global route's parasitics are judged separately.
export CTS_SKIP_REPAIR         = 0
export SKIP_INCREMENTAL_REPAIR = 1

export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 5

# flow/ctn_node/hold_eco.tcl: hold margin in ps. node-24r repaired to 3 ps
# on node-24's extracted wires; the fresh route after it
# (flow/ctn_node/refresh.tcl, node-25) draws every wire again, so the margin
# is 6 ps against the change of the wires.
export HOLD_ECO_MARGIN = 6

# flow/ctn_node/hold_eco.tcl: cells whose signal nets the hold ECO routes
# again (the router found no access point on their D pins, node-24r)
export HOLD_ECO_REROUTE_INSTS = u_request.gen_column[3].column_q[6]$$_SDFF_PN0_ \
  u_request.gen_context[19].expected_q[8]$$_DFF_P_ \
  u_request.gen_context[45].expected_q[13]$$_DFF_P_
