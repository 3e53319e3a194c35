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

[files]
synth = "build/ctn_node/results/asap7/ctn_node/base/1_2_yosys.v"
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
lef  = "build/port_tile/results/asap7/port_tile/base/port_tile.lef"
gds  = "build/port_tile/results/asap7/port_tile/base/6_final.gds"
lib  = { slow = "build/port_tile/results/asap7/port_tile/base/port_tile_slow.lib", typical = "build/port_tile/results/asap7/port_tile/base/port_tile_typical.lib", fast = "build/port_tile/results/asap7/port_tile/base/port_tile_fast.lib" }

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

[[crossing]]
scheme = "reset"
from   = ["rst_net_n", "apb_presetn"]
modes  = ["func"]
reason = "synchronous resets, each registered in its own clock domain before use"
