# ============================================================================
# pdn.tcl
# Node power grid: rails, M5 straps, M8 and M9 mesh
# ============================================================================

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strip grid
# ----------------------------------------------------------------------------

# M5 straps feed the rails of the top logic, the channels and the margins,
# and stop at the tiles, whose own M5 straps are their supply pins. M6 and
# M7 stay free for the buses that run over the tiles; M8 runs along the
# strip and M9 across it, each rail of M9 every 50 um under the bump map.
define_pdn_grid -name strip -voltage_domains CORE -pins M9

add_pdn_stripe -grid strip -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid strip -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid strip -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4   -offset 2.7
add_pdn_stripe -grid strip -layer M8 -width 1.6  -spacing 9.2   -pitch 21.6  -offset 4.6
add_pdn_stripe -grid strip -layer M9 -width 1.6  -spacing 23.4  -pitch 50.0  -offset 10.0

# The via stacks use the cut pitches that keep V6 and V8 spacing legal. A
# stack from M5 to M8 as tall as the M8 strap leaves M6 pads that block
# about 25 horizontal tracks in every M8 band, which overflowed M6 over the
# tiles next to the top logic, so the stacks are two cuts tall.
add_pdn_connect -grid strip -layers {M1 M2}
add_pdn_connect -grid strip -layers {M2 M5}
add_pdn_connect -grid strip -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
add_pdn_connect -grid strip -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Tiles: their M5 straps meet the M8 straps through stacks of V5 to V7.
define_pdn_grid -name tiles -macro -cells port_tile -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch 0.078 -max_rows 2

# SRAMs: their M4 supply bars meet the M5 straps.
define_pdn_grid -name srams -macro -cells {fakeregfile_64x64 fakeram7_64x28} \
  -voltage_domains CORE -halo {1.0 0.27 1.0 0.27}
add_pdn_connect -grid srams -layers {M4 M5}

# ----------------------------------------------------------------------------
# Resistance
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
