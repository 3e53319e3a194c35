// ============================================================================
// power_ratios.vlt
// Bench counters read by the activity recorder
// ============================================================================

`verilator_config

public_flat_rd -module "ctn_node_tb" -var "cycle"
public_flat_rd -module "ctn_node_tb" -var "window_start"
public_flat_rd -module "ctn_node_tb" -var "window_end"

// The RTL tiles stand in for their gate-level replays, so only the node's
// own cells are recorded.
tracing_off -file "*rtl/port_tile.v"
tracing_off -file "*rtl/tile_*.v"
tracing_off -file "*rtl/ctn_sync.v"
tracing_off -file "*rtl/ctn_clock_gate.v"
tracing_off -file "*power_recorder.sv"
