# ============================================================================
# flat_timing_missing_spef.tcl
# Tile parasitics named at a path that does not exist
# ============================================================================

set tile_spef tests/cases/flat_timing_missing/port_tile.spef
