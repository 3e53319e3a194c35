# ============================================================================
# config.mk
# Port tile flow settings
# ============================================================================

export DESIGN_NAME     = port_tile
export DESIGN_NICKNAME = port_tile
export PLATFORM        = asap7
export WORK_HOME       = build/port_tile

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export VERILOG_FILES = rtl/ctn_clock_gate.v \
                       rtl/ctn_sync.v \
                       $(sort $(wildcard rtl/tile_*.v)) \
                       rtl/port_tile.v

# SDC_FILE is gone from the environment after synthesis, so the hooks that
# read the constraints again take them under a name of their own.
export SDC_FILE               = constraints/port_tile_func.sdc
export FLOW_SDC               = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 909

# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# The typical view serves only the power and typical-corner checks at the top.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Sized for 52% from the first placed tile (6,556 um2 of cells after scan
# and repair), in a strip of 10:1: 1,572 sites by 281 row pairs, so 50.9%.
# With depths 2 and 23 and the child budget widened by the neighbours' clock
# mismatch, repair took the placed tile to 52.1%, so the tile grew by
# 2.16 um (40 sites, a whole number of M4 and M5 pitches) to 1,612 sites.
# The core sits one row inside the die at the top and bottom, where the
# outer rails keep their vias. Flipped copies stay on the top's rows, and
# the die (87.048 by 152.28 um) keeps the pins of every orientation on the
# top's M4 and M5 tracks.
export DIE_AREA  = 0 0    87.048 152.280
export CORE_AREA = 0 0.27 87.048 152.010

export POST_FLOORPLAN_TCL  = flow/port_tile/floorplan.tcl
export POST_MACRO_PLACE_TCL = flow/common/check_macros.tcl
export PDN_TCL             = flow/port_tile/pdn.tcl
export POST_PDN_TCL        = flow/common/check_supply.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/port_tile/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = flow/port_tile/pins.tcl

export PLACE_DENSITY_LB_ADDON = 0.20
export TNS_END_PERCENT        = 100

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Setup and hold are repaired after the constraints are read again with the
# tree's mean arrival, in the hook.
export PRE_CTS_TCL            = flow/common/pre_cts.tcl
export POST_CTS_TCL           = flow/common/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L

# The ingress registers take child flits with a hold budget of -20 ps, and
# clocked with the rest they needed about 1,800 hold buffers, crowded at the
# child pins, which overflowed global routing. Their clock gates get no
# balancing delay, so they are clocked about 45 ps before the mean, which
# the 384 ps setup budget of the child inputs easily gives up.
export CLOCK_EARLY_GATES = u_ingress.*

# Hold inside a tile reads 4 to 6 ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN  = 6
export SETUP_SLACK_MARGIN = 5

export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------

# The timing ECO runs on the detailed-routed database, ahead of the fillers.
export PRE_FILLCELL_TCL = flow/common/eco.tcl

# The ECO stage's detailed route re-routes the whole tile. After repairing
# the slew of 34 nets (49 buffers), its first pass took 24 minutes and left
# 1,199 violations (tile-7, stopped for time); given the whole route (tile-8)
# it stopped after 64 minutes, in its second pass, on a pin of an untouched
# net: "DRT-1231 Pin u_fold_queue.read_ptr[19]$_SDFF_PN0_/SI does not have
# access point". The slew misses of the routed tile (10 pins at SS, 7 at FF,
# signoff-tile-3) are therefore mended with as few new wires as possible.
# The ECO stage first gives the driver of each net within ECO_SLEW_SWAP_MARGIN ps of the
# limit its SLVT flavour, which has the same footprint and pins and needs
# no new wire: 21 drivers, which left one pin over at FF (tile-9,
# _61134_/B2 at 320.5 ps, on a net of 27 loads whose slew is its wire's:
# 12 ps at the driver). repair_design then buffers only the nets still
# over (ECO_REPAIR_MARGIN 0), and the nets of the cells beside each new
# cell are routed again with them (tile-10).
export ECO_SLEW_SWAP_MARGIN  = 20
export ECO_REPAIR_ELECTRICAL = 1
export ECO_REPAIR_MARGIN     = 0
# repair_design estimates the wires again and finds few of the misses that
# the extraction shows (tile-14: 1 of 18, up to 380.2 ps, after 3 swaps), so
# every net with a load over 300 ps on the extracted wires after the swaps
# has its farther loads put behind a buffer first (flow/common/eco.tcl).
export ECO_SPLIT_SLEW        = 300
# The pin on which the ECO route stopped twice (tile-8, tile-10): its
# cell's nets are routed again with the changed ones (tile-11).
export ECO_REROUTE_INSTS     = u_fold_queue.read_ptr[19]$$_SDFF_PN0_
# The child inputs' budgets carry the top's share of their window (tile-12,
# constraints/port_tile_func.sdc): the stage reads the constraints again,
# and moves child_flit_valid's hold delay off the clock-gate enables
# (flow/port_tile/eco_valid.tcl) ahead of its repairs.
export ECO_READ_FLOW_SDC     = 1
export ECO_PRE_REPAIR_TCL    = flow/port_tile/eco_valid.tcl
