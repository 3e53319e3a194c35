# ============================================================================
# ctn_node.toml
# Sign-off configuration of the combining node top level
# ============================================================================

include = "signoff/ctn_node.limits.toml"
design  = "design.json"
patience = 4

# The flow variant whose layout is judged: base, or reroute for the top
# taken further by the detailed router (make reroute-ctn_node)
[vars]
variant = "base"
# the variant whose synthesis netlist the layout was built from
synth_variant = "base"
# the port tile's flow variant whose views and layout the top holds
tile_variant = "base"

[files]
synth = "build/ctn_node/results/asap7/ctn_node/$synth_variant/1_2_yosys.v"
odb   = "build/ctn_node/results/asap7/ctn_node/$variant/6_final.odb"
gds   = "build/ctn_node/results/asap7/ctn_node/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ctn_node_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ctn_node_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[macro]]
name = "port_tile"
lef  = "build/port_tile/results/asap7/port_tile/$tile_variant/port_tile.lef"
gds  = "build/port_tile/results/asap7/port_tile/$tile_variant/6_final.gds"
lib  = { slow = "build/port_tile/results/asap7/port_tile/$tile_variant/port_tile_slow.lib", typical = "build/port_tile/results/asap7/port_tile/$tile_variant/port_tile_typical.lib", fast = "build/port_tile/results/asap7/port_tile/$tile_variant/port_tile_fast.lib" }

# ----------------------------------------------------------------------------
# Scan ports in functional mode
# ----------------------------------------------------------------------------

# scan_en is held at 0 in func, so the scan ports carry nothing; the SDC
# keeps them timed with a budget of 100 ps against clk_net.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# rst_net_n and apb_presetn are synchronous to clk_net and pclk (Loudi-CTN
# Level-1 Combining Node: Specification, Clocks, Modes and Resets, Reset
# Tree), and the SDC times each as an input of its clock, so neither is a
# crossing. An entry of scheme "reset" took them for asynchronous resets
# and asked for two-stage synchronizers (whole sign-off run
# signoff-node-1).

# The command handshake between pclk and clk_net and the clk_net events
# that STATUS shows (Specification, Context Commands; Interface
# Specification, Register Fields): each a single level through a two-stage
# ctn_sync.
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_sync.acknowledge_q", "u_cfg_sync.request_q", "u_release.unmapped_q", "u_request.dup_q", "u_reset.ready_q"]
reason = "request and acknowledge of the command handshake, the unmapped-release and duplicate-flit events and the clk_net side's ready, each into a two-stage ctn_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_sync.engine_refused_q"]
to     = ["u_cfg_sync.refused_q"]
reason = "held by the clk_net side while its acknowledge is high; the pclk side loads it through a clock gate opened by the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_sync.command_q"]
reason = "held by the pclk side from the request's rise until the acknowledge has been seen; the clk_net engine reads it only after the synchronized request"

# ----------------------------------------------------------------------------
# Constant outputs and unread inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["apb_prdata[19]", "apb_prdata[21]", "apb_prdata[23]"]
reason = "bits that every register reads as 0: not listed in CTX_DATA, CTX_CMD, STATUS or IRQ_EN, and 0 in ID (0x43544E01) (Interface Specification, Register Map and Register Fields)"

[[allow]]
what   = "constant_output"
names  = ["parent_flit_data[538]", "parent_flit_data[539]", "parent_flit_data[540]", "parent_flit_data[541]", "parent_flit_data[542]", "parent_flit_data[543]"]
reason = "header bits [31:26] of the parent flit are zero (Interface Specification, Flit Formats, Parent Flit)"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are decoded on apb_paddr[11:2], and apb_paddr[1:0] are ignored (Interface Specification, Register Map)"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[30]"]
reason = "bits that no register stores: unlisted in CTX_DATA, above [5:0] in CTX_CMD and above [16] in STATUS and IRQ_EN, which ignore writes there (Interface Specification, Register Fields)"
