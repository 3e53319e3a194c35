# ============================================================================
# flat_timing_unknown_module.sed
# Points tile instance u_tile_07 at an unknown module
# ============================================================================

s/^\( *\)port_tile u_tile_07 (/\1port_tile_v0 u_tile_07 (/
