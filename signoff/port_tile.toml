# ============================================================================
# port_tile.toml
# Sign-off configuration of the hardened port tile
# ============================================================================

include = "signoff/port_tile.limits.toml"
design  = "designs/port_tile.json"

# The flow variant whose layout is judged: base, or eco for the ECO stage
# taken again on the routed tile in a variant of its own
[vars]
variant = "base"

[files]
synth = "build/port_tile/results/asap7/port_tile/base/1_2_yosys.v"
odb   = "build/port_tile/results/asap7/port_tile/$variant/6_final.odb"
gds   = "build/port_tile/results/asap7/port_tile/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/port_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/port_tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------

# Header bits [31:18] of a child flit are reserved and ignored (Interface
# Specification, Flit Formats, Child Flit), so the tile does not store them.
[[allow]]
what   = "unread_input"
names  = ["child_flit_data[274]", "child_flit_data[275]", "child_flit_data[276]", "child_flit_data[277]", "child_flit_data[278]", "child_flit_data[279]", "child_flit_data[280]", "child_flit_data[281]", "child_flit_data[282]", "child_flit_data[283]", "child_flit_data[284]", "child_flit_data[285]", "child_flit_data[286]", "child_flit_data[287]"]
reason = "reserved header bits [31:18] of the child flit, ignored by the specification"

# ----------------------------------------------------------------------------
# Port budgets of the tile, derived in the specification from the top's
# floorplan and cycle budget (Port Tile Budgets)
# ----------------------------------------------------------------------------

[[timing.port]]
name   = ["clk_net"]
modes  = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"

# The child inputs carry the top's share of their window as well
# (constraints/port_tile_func.sdc): 83 ps for setup, and for
# child_flit_valid 55 ps for hold.
[[timing.port]]
name      = ["child_flit_data*"]
modes     = ["func"]
input_ns  = [-0.02, 0.48]
driver    = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name      = ["child_flit_valid"]
modes     = ["func"]
input_ns  = [-0.075, 0.48]
driver    = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name      = ["child_flit_credit", "child_rel_*"]
modes     = ["func"]
output_ns = [-0.02, 0.384]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = ["vec_*", "rel_*", "note_*"]
modes     = ["func"]
input_ns  = [0.0, 0.482]
output_ns = [0.0, 0.482]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = ["req_*", "sweep_*", "rst_in_n"]
modes     = ["func"]
input_ns  = [0.0, 0.51]
output_ns = [0.0, 0.51]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 8

[[timing.port]]
name     = ["tile_index*"]
modes    = ["func"]
input_ns = [0.0, 0.1]
driver   = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.51]
output_ns = [0.0, 0.51]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4
