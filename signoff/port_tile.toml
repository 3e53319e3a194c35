# ============================================================================
# port_tile.toml
# Sign-off configuration of the hardened port tile
# ============================================================================

include = "signoff/port_tile.limits.toml"
design  = "designs/port_tile.json"

[files]
synth = "build/port_tile/results/asap7/port_tile/base/1_2_yosys.v"
odb   = "build/port_tile/results/asap7/port_tile/base/6_final.odb"
gds   = "build/port_tile/results/asap7/port_tile/base/6_final.gds"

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
