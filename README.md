# Loudi-CTN level-1 combining node

Loudi-CTN is the first-level barrier and reduction node of a 256-core
processor, built as one hard macro in ASAP7 at 1.1 GHz (909 ps). It takes
288-bit flits from 16 core complexes, folds the flits of each group into one
544-bit reduction (INT32, INT64 and FP32 add, min, max, AND, OR and XOR,
bit-exact and independent of arrival order) for the level-2 node, and
multicasts each release from the level-2 node back to all 16 children. It has
two levels: the port tile (`port_tile`, placed 16 times) and the top
(`ctn_node`) with the sweep control, the combine, 11 SRAM macros and the APB
registers. The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, and doc/integration.rst holds the integration notes.

![Routed port tile (tile-16, make signoff's tile at 466579a, signed off): the flow's final routing image, scaled (scripts/route_pictures.sh base base)](runs/pictures/port_tile_routed.png)

![Routed node (node-34, make signoff's top at 466579a on tile-16's views, routed to 0 router violations): 16 tiles and the top logic region between tiles 7 and 8 (scripts/route_pictures.sh base base)](runs/pictures/ctn_node_routed.png)

![Top logic region of node-34 (no router violation)](runs/pictures/ctn_node_routed_region.png)

The placed pictures of earlier runs stay in runs/pictures (port_tile_placed.png,
ctn_node_placed.png).

The design is **not signed off**. Both levels now come from the layout
steps of `make signoff` on a clean build folder: tile-16 (`make
views-port_tile` at 466579a) and node-34 (`make final-ctn_node` at
466579a on tile-16's views). Two RTL faults were mended after the freeze
(rtl-10: a stored partial result met by a sweep of another op now sets
MISMATCH; rtl-11: a CTX_CMD write cut by apb_presetn runs no command on
another group; runs/rtl_checks.rst), and scan_en is timed in shift mode
at both levels.

The port tile is signed off: the whole `signoff run` of tile-16 gives
SIGNOFF PASS (signoff-tile-9, setup +0.85 ps at SS, hold +3.55 ps at FF;
runs/tile_route.rst), with every recorded figure that of tile-15
(signoff-tile-8).

The top, node-34, routed to 0 router violations in one run of the
router's passes and finished with the ECO stage and GDS (runs/node_place.rst).
The whole `signoff run` of node-34 (signoff-node34w, from the project's
folder, 14 cores, 1 h 40 min, --record) gives **SIGNOFF OPEN**: 26 checks
pass and ir, slack and electrical are open, every failing item on the
pending list; its figures are in runs/signoff.csv. Partial runs before it
(signoff-node34a to -node34h; runs/runs.rst) gave the same figures. Among
the checks that pass: routing, LVS, DRC (0 violations on the 516 windows
that the deck samples of 2,576; 49 minutes in the whole run), placement,
grid, macros, parasitics, corners, power, size, design, structure,
crossings, rtl, equivalence, the bench, coverage, mutants, the gate-level
runs, clocks (port register skew and clock slew), the SDC audit (sdc,
constrained, exceptions), levels and goals. The open items, each on the
pending list with its figure:
- setup at SS -44.0 ps (201 endpoints: 192 parent release data inputs at
  -29.6 ps, which also miss hold at FF by 20 ps, two top paths into
  u_combine lane 0 and child_flit_valid into 7 tiles);
- hold at FF -35.2 ps (3,476 endpoints, 3,156 of them child data inputs
  into the tiles), -7.3 ps at TT (6 reset, valid and credit inputs) and
  -29.4 ps in shift mode at FF (1,366);
- slew: the 31 loads of one 116-load net at 341.5 ps at SS (39 at FF);
- static VSS drop 2.59% against 2.5% at an SRAM clock buffer.
The hold misses at the child data inputs come with the routed clock
trunk (none at the tree stage): its tile pins arrive
21.6 ps after their target at FF and 25.7 ps before it at SS after the
ECO stage's trim, where the tree stage's estimate had them within a few
ps. The routed trunk's delay changes less between the corners (553 ps at
SS against 395 at FF, 1.40 times) than the register tree's (831 against
528, 1.57) and the tile's own tree (252 against 154, 1.63), so a trim
that brings the tiles to their target at one corner moves them further
from it at the other (make clock-report-ctn_node on node-34's final
database). The parent release and reset inputs miss in windows that the
constraints' derates on the top's long clock paths close.
The SRAM
clock buffers take their clock from twins of the register-tree driver,
one each; the capture gate is left early; scan flops on near-failing
paths are SDFHx4; slew is repaired with margins. RTL freeze is declared
(Specification, section RTL Freeze), and the changes after it are listed
there with their reasons.

## Targets and results

Each measured figure names the run (runs/runs.rst) and the commit that gave it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS at every level | tile: **SIGNOFF PASS** (tile-16, make signoff's tile; tile-15 before); top: **SIGNOFF OPEN** on node-34 (make signoff's top), 26 passed, open: slack, electrical and ir (each item on the pending list); drc, clocks, routing and LVS among the checks that pass; earlier: tile: **SIGNOFF PASS** (tile-15 with the new RTL; tile-12 and tile-11 before); top (node-24): **SIGNOFF OPEN**, 22 passed; open: routing, ir, drc, lvs, slack, clocks, electrical, each on the pending list; node-29 in partial runs: routing, lvs, ir, power, clocks, parasitics and corners pass, slack and electrical open, drc not run, so the pending list holds drc, slack and electrical for the top; node-22: SIGNOFF FAIL (record failed on a stale pending row) | signoff-tile-9, 466579a; signoff-node34w (whole run, node-34 at 466579a, constraints of 8516ea7, d9cd1bf's pending list); signoff-node34a to -node34h (partial); signoff-tile-8, 1fa60ed; signoff-tile-7, dbab763; signoff-tile-5, 92983df; signoff-node24w (node-24, 00f32dd); signoff-node29, -node29-lvs, -node29-ir, -node29-clocks (partial); signoff-node22w (node-22, 3168b90) |
| clk_net period at SS, tile | 909 ps, WNS no worse than -45 ps placed; 0 at sign-off | +33.3 ps placed (tile-3); **+0.85 ps at sign-off (tile-15)**; +3.0 ps at sign-off, SS and FF, func and shift (tile-12 against the child inputs' new budgets, and tile-11) | tile-3; signoff-tile-8, 1fa60ed; signoff-tile-7, dbab763; signoff-tile-5, 92983df |
| Hold, tile | 0 ps | **+3.55 ps at sign-off (tile-15)**; +3.2 ps (tile-12 and tile-11) | signoff-tile-8, 1fa60ed; signoff-tile-7, dbab763; signoff-tile-5, 92983df |
| scan_en at the shift clock | timed | top: **node-34 setup +848 ps at SS (into tile 15's scan_en), hold +0.2 ps at FF (u_release.map_data_q[58]/SE)**, once the shift constraints bound scan_en into the pclk registers by one shift cycle (8516ea7; -4.56 ns on 172 pclk endpoints under the crossing bound of 909 ps before, signoff-node34a); tile: setup +4,017.5 ps at SS in shift mode with scan_en free (tile-15); earlier: tile: setup +4,017.5 ps at SS in shift mode with scan_en free (tile-15); top: not yet judged | signoff-node34e, signoff-node34a (partial, node-34); signoff-tile-8, 1fa60ed |
| clk_net period at SS, top | 909 ps, WNS no worse than -45 ps placed; 0 at sign-off | **sign-off: -44.0 ps, TNS -2,344.4 ps, 201 endpoints (192 parent release data inputs at -29.6 ps, 2 top paths into u_combine lane 0, child_flit_valid into 7 tiles at -11.1 ps) on node-34**; earlier: placed: **+39.9 ps (node-31, rtl-11, on the placed tile's views)**, +21.2 ps (node-22, rtl-9), +24.7 ps (node-20), **+35.0 ps** (node-19), -347.9 ps (node-13); sign-off with the corrected tile views: **-69.9 ps, TNS -1,177.7 ps (67 endpoints: 33 behind one unsplit net, 26 parent release data inputs, child_flit_valid into 8 tiles) on node-29 with tile-12**; -28.8 ps, TNS -190.9 ps (61 endpoints: one top path and 60 parent release data inputs) on node-27 with tile-12; -22.7 ps, TNS -234.4 ps (60 endpoints, child inputs into the tiles) on node-24n, -15.8 ps (40) on node-24h; with the old views: -3.4 ps, TNS -22.0 ps (28 endpoints, parent release inputs) on node-24e; -1.0 ps, TNS -9.0 ps (16) on node-24; -46.6 ps (76) on node-23; -92.2 ps (219) on node-22; -105.2 ps on node-20; -101.7 ps on node-19; -188.9 ps on node-13e | signoff-node34e (partial, node-34, 466579a); node-31, 3a2ec6a; node-22, 521cad5; node-20, 505bf0e; node-19, 522642d; signoff-node29 (partial, 1c77c16's top); signoff-node27s7 (partial, 078afb8); signoff-node24n (partial, f2327e3); signoff-node24h (partial, 701ab54); signoff-node24e (partial, e8e4c61); signoff-node24p (269032c); signoff-node23p (a75aea9); signoff-node22w; signoff-node20p; signoff-node19w; signoff-node-3, 30fc023 |
| Hold, top | 0 ps | **node-34 met at SS, -7.3 ps at TT (6 endpoints: parent_rel_valid, rst_net_n, parent_flit_credit, 3 parent release data inputs), -35.2 ps at FF (3,476 endpoints, TNS -54.2 ns: 3,156 child data inputs into the tiles, 242 parent release data inputs at -20.0 ps, 70 release data outputs into the tiles at -29.4 ps, reset, valid and credit inputs), shift FF -29.4 ps (1,366)**; earlier: with the corrected tile views: **node-29 (tile-12) met at SS, -9.2 ps at TT (86 parent release inputs), -34.1 ps at FF (2,660 endpoints, TNS -36.8 ns: 2,382 child data inputs into the tiles, 268 parent release inputs, rst_net_n, parent_rel_valid), shift FF -25.9 ps (900)**; node-27 (tile-12) met at SS and TT, -24.3 ps at FF (1,880 endpoints, TNS -12.7 ns: 1,811 child data inputs), shift FF -4.3 ps (3); node-24n met at SS and TT, -23.7 ps at FF (1,087 endpoints, TNS -4,554 ps: rst_net_n, parent_rel_valid, child flit data into the tiles, parent release inputs), shift FF -3.7 ps (5); node-24h -22.2 ps at FF (993); with the old views: node-24e met at SS and TT, -22.2 ps at FF (222 endpoints, TNS -525.6 ps); node-24: -1.1 ps at SS, -16.0 ps at TT, -22.2 ps at FF (336, TNS -2,424 ps); node-23: -5.8, -18.7 and -42.8 ps (1,382); node-22: -2.7, -15.6 and -36.1 ps (1,710); node-20: -93.9 ps at FF; node-19: -67.1 ps at FF | signoff-node34e (partial, node-34); signoff-node29 (partial, 1c77c16's top); signoff-node27s7 (partial, 078afb8); signoff-node24n (partial, f2327e3); signoff-node24h (partial, 701ab54); signoff-node24e (partial, e8e4c61); signoff-node24p; signoff-node23p; signoff-node22w; signoff-node20p; signoff-node19w |
| Flat timing across the hierarchy | met | **node-34 with tile-16, func SS: setup -44.0 ps (49 endpoints, TNS -294.5 ps), hold -6.4 ps (4, tile 8's fold outputs into the top's capture registers); func FF hold -25.0 ps (2,447, TNS -15.7 ns); shift FF hold -25.0 ps (45), shift SS hold -6.4 ps (4)**; earlier: **node-24h, func SS: setup -23.4 ps (58 endpoints; the worst a child flit valid port into a tile's ingress gate enable), hold met; func FF hold -20.9 ps (1,045); shift FF hold -14.8 ps (18)**; node-24e (flat-5): -25.1 ps (59), FF hold 1,473, shift FF 50; node-24 (flat-4): func SS setup -25.1 ps (47), hold -4.9 ps (38); func FF setup +150.0 ps, hold -20.9 ps (1,587); shift SS met; shift FF hold -14.8 ps (52); node-23 (flat-3): -46.6 ps setup, -42.8 ps FF hold; node-22 (flat-2): -92.2 ps and -30.5 ps; flat-1 (node-13e): -181.4 ps and -127.7 ps | flat-7 (node-34, make flat-timing; its shift sessions read 749fda8's shift constraints, which 8516ea7 replaced); flat-6 (node-24h), 701ab54; flat-5 (node-24e), e8e4c61; flat-4 (checks/flat_timing.mk on the tile and node-24), 5598184; flat-3, 86f3326; flat-2, 3168b90; flat-1, efee35f |
| Global route overflow | 0 | tile 0; top 0 | tile-6; node-17, node-19 |
| Router markers, tile | 0 | 0 (tile-16; tile-15 before) | signoff-tile-9; signoff-tile-8; signoff-tile-5 |
| Router markers and DRC, top | 0 | **node-34 (make final-ctn_node): 0 from the router after its last iteration and 0 at sign-off, routing and LVS pass; DRC passes (0 violations on 516 sampled windows of 2,576; 263,616 markers in 20 rules that stock blocks break too, not judged)**; earlier: **node-29 (pin-1 in placement, router to pass 7): 0 from the router and 0 at sign-off, routing and LVS pass; DRC not run**; node-27 (pin-1 on node-24's tree), router to pass 7: 1 violation from the router and 1 at sign-off, a short between VDD and one net on M3 in the top logic region; LVS traces 1 short, the same; DRC not run; node-24n, 17 router passes: 292 violations and 80 shorts at sign-off, all at child port pins against supply stripes (290 on the lower edge, 2 on the upper); LVS traces 2 shorts there; DRC not run; node-24m, two passes: 4,087 and 770 shorts, LVS 166 shorts; node-24, one pass: 17,961 at sign-off (25,943 from the router), DRC fails 19 of 22 judged rules and LVS traces 1,309 shorts (node-22: 23 of 26, 1,446) | signoff-node34a (partial, node-34); signoff-node29 and signoff-node29-lvs (partial, 1c77c16's top); signoff-node27s7 and signoff-node27s7-lvs (partial, 078afb8); signoff-node24n and signoff-node24n-lvs (partial, f2327e3); signoff-node24m and signoff-node24m-lvs (partial, e8e4c61); node-24; signoff-node24w; signoff-node22w |
| Slew | Liberty's 320 ps | top: **node-34 31 pins at SS (341.5 ps) and 39 at FF (362.7 ps), all loads of net20566 (116 loads of one BUFx10 SLVT), which the global route's split rule did not find**; tile: none (tile-16); earlier: tile: none (tile-15; 18 pins on tile-14, whose ECO stage had no split; 17 on tile-6 before its ECO stage); top: **node-29 33 pins, 448.6 ps at SS and 479.9 ps at FF, the loads of the one net that was not split before its route**; node-27 3 pins at SS, 321.6 ps at worst (left by the ECO stage's swaps); node-24n none (net20097 split before its route); node-24m 19 pins at FF (377.8 ps) and 13 at SS, all on one net's loads; 9 pins at FF on node-24 and node-24e, worst 327.6 ps, none at SS; 37 at SS on node-23 (its single SRAM feed), 98 on node-22 (its reset tree) | signoff-node34a (partial, node-34); signoff-tile-9; signoff-tile-8; signoff-tile-5; signoff-node29 (partial); signoff-node27s7 (partial, 078afb8); signoff-node24n (partial, f2327e3); signoff-node24p; signoff-node23p; signoff-node22w |
| Tile clock insertion delay | allowed for by the top | 251.8 ps SS, 154.3 ps FF, 189.7 ps TT (tile-15; tile-11: 270.2, 167.8, 204.9), read by the top's tree from the views' files | views of tile-15 (1fa60ed); views of tile-11 |
| Top clock tree: tiles, neighbours, top registers | 20 ps between neighbours | **routed node-34, after the ECO stage's trim: neighbours pass at both corners (tile pins spread 27.1 ps at SS, 36.1 ps at FF); tile 7 against the top registers -29.3 ps at SS, tiles 7 and 8 +39.8 and +40.0 ps at FF (3 faults); at the tree stage 3.1 and 3.6 ps of spread and no fault**; earlier: **routed node-24, after the ECO stage's trunk trim: tile pins spread 23.1 ps at SS and 26.2 ps at FF, no fault at SS and 1 at FF (20.2 ps); SRAM clock pins 12 ps before the registers' mean at SS and 4 ps after it at FF**; node-23: 25.3 ps, 0 and 2 faults, SRAMs 78 ps late at FF; node-22: 37.7 ps, 3 and 4 faults; port register skew: **node-29 passes, 0 of 845 over, worst 45.40 ps against 45.45 ps at SS (u_vec_capture.east_data_q[54]); clock-pin slew 34.1 ps at TT against 60**; node-27 and node-24 2 of 845 over (46.6 and 47.1 ps; node-22: 6, 65.3 ps) | clock-report-ctn_node on node-34 (6_final and 4_cts); clock-report-ctn_node on node-24, node-23, node-22; signoff-node29-clocks (partial); signoff-node27s7-clocks (partial); signoff-node24w; signoff-node22w |
| Static IR drop | 0.5% tile, 2.5% top | top: **node-34 VSS 2.59% (18.1 mV at clock_sram_4) against 2.5%, a miss; VDD passes**; earlier: tile 0.164% (1.15 mV, tile-15; 0.148% on tile-11); top with the grid over the SRAMs: **node-29 passes, VDD 2.33% and VSS 2.4999% (17.5 mV at clock_sram_4, at the limit)**; VSS 2.77% (node-24, at an SRAM clock buffer), 3.65% (node-23), 3.28% (node-22), 2.81% (node-19); 18.58% and 13.93% on node-13e | signoff-node34a (partial, node-34); signoff-tile-8; signoff-tile-5; signoff-node29-ir (partial); signoff-node24p; signoff-node23p; signoff-node22w; signoff-node19w; signoff-node-3 |
| Reductions per 1,000 cycles | 1,000 | 1,000 | signoff-rtl10, 9cc5470 |
| Reduction latency | 33 cycles or fewer | 27 (26 before the capture registers) | rtl-5, 3dafee6; signoff-rtl10, 9cc5470 |
| Release latency | 12 cycles or fewer | 11 | signoff-rtl10, 9cc5470 |
| Cells per tile | 26,000 (estimate) | 39,036 synthesized, 44,637 logic cells routed | tile-2, 49a207c; tile-9 |
| Cells of the top | 18,000 (estimate) | 50,620 synthesized (own, node-34); earlier: 50,620 synthesized (own, node-31, rtl-11), 65,028 placed (node-31); 48,984 (node-17), 66,403 placed (node-19) | node-34, 466579a; node-31, 3a2ec6a; node-17, 3dafee6; node-19, 522642d |
| INGRESS_DEPTH, FOLD_DEPTH | 2 to 6 | 2 and 23 | tile-1, tile-2 |
| Tile utilization | 52% | **54.74% routed (tile-16; 54.8% on tile-9)** | tile-16, tile-9 (check-area) |
| Top logic utilization | 52% | 47.23% routed (node-34); earlier: 48.55% routed | node-34 (make check-area); node-17 (check-area) |
| Channels between tiles | 10 um at most | 6.264 um, 7.354 um to the top logic | node-13r1 (check-area) |
| SLVT share | 28% of cells at most | tile 8.63% (tile-16), top 11.66% (node-34); earlier: tile 8.60%, top 9.55% | tile-16, node-34 (make check-area); tile-9, node-17 (check-area) |
| Flops behind clock gates | 90% at least | tile 99.43% (tile-16), top 93.99% (node-34); earlier: tile 99.43%, top 93.94% | tile-16, node-34 (make check-area); tile-6 final, node-17 (check-area) |
| Scan shift through every chain | all chains | tile-16: 2 chains pass; node-34: 17 chains pass; earlier: tile: 2 chains pass; top: 17 chains (16 of about 10,100 flops through both chains of a tile, and 167 pclk flops) pass | tile-16, node-34 (check-scan-port_tile, check-scan-ctn_node); tile-6 final; node-13e (check-scan-ctn_node) |
| Idle power | 15% of full load at most | 2.6% (final netlists of tile-16 and node-34 with their clock trees and parasitics); earlier: 0.9% (no clock tree, top unplaced) | node-34 (make check-power); power-1, 55b2d2f |
| Quarter-load power | 50% of full load at most | **58.9% (miss)** (final netlists of tile-16 and node-34); earlier: **55.0% (miss)** (no clock tree, top unplaced) | node-34 (make check-power); power-1, 55b2d2f |
| Mutants caught | 85% of all, 70% of control | node: 96.7% and 100% of control, survivor u_apb.ready_seen_q (rtl-11); tile: 100% and 95% of control, survivor in the ingress request gate | signoff-rtl10, 9cc5470; signoff-tile-8, 1fa60ed |
| Coverage | 90% lines and branches | 99.38% of lines and 98.94% of branches (rtl-11) | signoff-rtl10, 9cc5470 |
| Die outline at 52% | at RTL freeze | tile 93.528 x 152.28 um (14,242.4 um2); strip 1,703.6 x 156.6 um (266,786 um2, 10.9:1) | Specification, section Outline from Measured Area |

## What is closed and what is open

Closed: the specification, interface and integration notes; the design
review table (Design Review) with its test or run for every finding;
the Python reference model and two Murphi models (make model); the RTL of
both levels at full size, now frozen (Specification, section RTL Freeze); the
self-checking bench with eleven runs, passing, with the mutants and
coverage bars met, and coverage in CI; constraints for both modes at both
levels; the flow of both levels to GDS with its own floorplan, pin plan,
macro placement, power grid, scan, clock-tree and ECO scripts, run by
`make signoff`'s layout steps from a clean build folder (tile-16 and
node-34); the tile's whole `signoff run`, SIGNOFF PASS (signoff-tile-9 on
tile-16); the top's whole `signoff run` on node-34, SIGNOFF OPEN
(signoff-node34w, recorded in runs/signoff.csv), in which 26 checks pass,
DRC, routing, LVS, clocks and the SDC audit among them; the own checks of what sign-off
does not measure (runs/own_checks.rst), each seen to fail on its bad
input, run on tile-16 and node-34: the scan shift passes through all 17
top chains and both tile chains, the four-state run of the RTL passes,
the channels (6.264 um between tiles), the SLVT share (8.63% and 11.66%),
the gated flops (99.43% and 93.99%) and the top logic's utilization
(47.23%) pass; the tile's utilization (54.74%), the quarter-load power
ratio (0.589), the routed clock tree's tile-to-register comparison and
flat timing (setup -44.0 ps at SS, hold -25.0 ps at FF on 2,447
endpoints) miss and are open below.

Open, each listed in signoff/pending with its figure. The top's rows give
node-34's figures, from the partial runs named in each row; node-34 is
the top that `make signoff` builds (`make final-ctn_node` at 466579a, the
constraints of 8516ea7 at sign-off; the flow reads the functional
constraints only, which 8516ea7 did not change). The whole run of node-34,
signoff-node34w, gives SIGNOFF OPEN with these rows.
- The top's setup at SS: -44.0 ps on node-34 (signoff-node34e, 201
  endpoints, TNS -2,344.4 ps): 192 parent release data inputs into
  u_release.in_data_q (-29.6 ps), 2 paths from u_vec_capture's compare
  registers into u_combine lane 0's operand registers (-44.0 ps) and
  child_flit_valid into 7 tiles (-11.1 ps). The ECO stage's threshold
  rounds took setup from -92.2 to -44.0 ps on the routed database. The
  parent release data inputs miss hold at FF by up to 20.0 ps as well:
  each port path spends about 5% of each clock path in derates (some
  50 ps at FF and 75 ps at SS), since its budget counts from a register's
  early-derated arrival against a late-derated capture, so their window
  is closed by the constraints' derates on the top's long clock paths
  (831 ps to its registers at SS).
- The top's hold: -35.2 ps at FF on node-34 (signoff-node34e, 3,476
  endpoints, TNS -54.2 ns): 3,156 child flit data inputs into the tiles
  (worst child08_flit_data[115] into tile 8), 70 release data outputs of
  u_release into the tiles (-29.4 ps), rst_net_n (-31.7 ps),
  parent_rel_valid (-31.6 ps), parent_flit_credit (-25.9 ps), 242 parent
  release data inputs (-20.0 ps); -7.3 ps at TT (6 endpoints); -29.4 ps in
  shift mode at FF (1,366). At the tree stage no child data input missed
  (a scratch session on node-34's tree-stage database, its own estimate):
  the misses come with the routed trunk. After the ECO stage's trim the
  tile clock pins arrive 21.6 ps after their target at FF on average and
  25.7 ps before it at SS, and tiles 7 and 8 stand 40 ps after the top
  registers' mean (less the tile insertion delay) at FF (make
  clock-report-ctn_node CLOCK_STAGE=6_final, 3 faults; 0 at the tree
  stage). The routed trunk's delay changes less between the corners (553
  against 395 ps, 1.40 times) than the register tree's (831 against 528,
  1.57) and the tile's own tree (252 against 154, 1.63), so a trim that
  moves the tiles earlier at FF makes them earlier still at SS: the trunk
  needs a make-up that scales with the corners as the register tree does
  (more cell and less wire delay), or the child data inputs need hold
  delay that survives the route. The top's ECO stage changes threshold
  voltages only, since a buffer there costs a detailed route of the whole
  top (node-24r and node-25 below); tile-13 tried to hold the data inputs'
  hold delay in the tile's ECO stage and its route did not converge, and
  tile-17x and tile-17y (hold budgets of -75 and -45 ps at the tile's
  child data inputs) overflowed the tile's global route (5,893 and 802),
  so the budget stays -20 ps (runs/tile_route.rst). node-34hb, the tree
  stage with the platform's HB delay cells freed for hold repair, used
  half the cells but left the release inputs worse (-33.1 ps) and setup
  TNS seven times node-34's; not adopted (runs/node_place.rst).
- Slew on node-34: 31 pins over 320 ps at SS (341.5 ps at worst) and 39
  at FF (362.7 ps), all loads of net20566, 116 loads of place20586, a
  BUFx10 that the ECO stage took to SLVT for slew. The base flow splits
  nets by a rule on the global route's estimate (flow/ctn_node/grt_split.tcl:
  8 loads or more, a load at 250 ps or more at either corner; 5 nets split
  on node-34). flow/ctn_node/grt_slew_probe.tcl on node-34's global-routed
  database read
  net20566 at 164.0 ps on that estimate, with 414 nets of 8 loads or more
  above it, where the routed net stood at 300.1 ps before the ECO stage's swap:
  no slew threshold on the estimate finds it. It is the only net with more
  than 81 loads, so a rule on the load count would take it in; that needs a
  new route of the top, which this session did not run.
- The top's static IR drop: VSS 2.59% (18.1 mV at clock_sram_4) against
  2.5% on node-34 (signoff-node34a), VDD 2.33% (passes); node-29 read VSS
  2.4999% at the same buffer, so the margin was nil. Power 181.5 mW at TT
  (signoff-node34a). Sign-off takes each 64x64 SRAM at 7.25 mW, its
  Liberty view's 6.05 mW plus the limits' 1.2 mW, where the requirements
  estimate 1.2 mW in all: this is listed as a locked limit that misstates
  the requirements (sram_power_estimate in signoff/pending).
- The earlier tops of the new RTL and of the RTL before it, for their
  figures: node-32 (make final-ctn_node at 1fa60ed on tile-15's views) was
  stopped in its detailed route by the end of a session (24,543 and 4,201
  violations after passes 0 and 1); node-29 (the RTL before rtl-10, the
  hand-run variant chain under Use) routed to 0 violations, and its
  partial sign-off runs read setup -69.9 ps at SS (33 paths behind one
  unsplit net), hold -34.1 ps at FF (2,660 endpoints), 33 slew pins and
  VSS 2.4999% (runs/node_place.rst, runs/runs.rst). node-33t retried
  node-32's tree stage and global route with the tile views' slew limit
  (below).
- Slew at the tile pins was not judged by the top's repair or by sign-off:
  the tile's timing views (write_timing_model) give its pins no limit, so
  node-32's scan_en feeds along the strip reached tiles 9 to 11 at 581 to
  1,024 ps on the global route's estimate with no violation counted, and a
  repair on the global route's parasitics (node-33g, GRT_REPAIR_DESIGN=1,
  off in the configuration) added 77 buffers elsewhere and none there.
  The views now take the cell libraries' default limit
  (default_max_transition 320 ps, flow/common/write_abstract.tcl); node-33t
  retries node-32's tree stage and global route with it: its slew repair
  found 250 violations and inserted 472 buffers in 250 nets (node-32: 86
  and 36), and at its global route (no overflow) the split rule found 6
  nets, not the scan_en feeds, with every half at 126.8 ps or less. The
  views in the build folder of this session (tile-15's, from
  1fa60ed) predate the change; a clean build writes them with the limit.
- scan_en is now timed: the shift constraints of both levels leave it free
  (no case analysis) with the 4 ns input budget of the other ports, so its
  paths to the scan flops' SE pins and the clock gates' test enables are
  timed at the shift clock; functional paths are then timed at the shift
  clock too. On this session's placed tile the worst path from scan_en
  takes 1,721 ps through 14 buffers at SS, with +4,193 ps of setup and
  +73.7 ps of hold (a scratch probe). No routed layout has been judged with
  these constraints yet, so shift-mode items of either level may read
  otherwise on the new layout.
- The tile's timing views carry the constraints' 5% derates in their
  input arcs (views-2, flow/common/view_derate.tcl): write_timing_model
  leaves them out (view-probe-1), and the top's own derates do not reach a
  timing check.
- The top's clock trunk: routed, its nets leave the trunk's row, so the
  tree stage's estimate that balances it is off by tens of ps, differently
  each run, and it scales with the corners otherwise than the register
  tree (the hold item above). The ECO stage trims it by threshold voltage
  on the extracted layout: node-34's tile pins spread 27.1 ps at SS and
  36.1 ps at FF after it, worst tile pin 40.0 ps from its target (85.2
  before); node-24's spread 23.1 and 26.2 ps. Port register skew passes
  on node-34 (signoff-node34b: 0 of 846 over, worst 41.4 ps against
  45.45 ps at SS; clock-pin slew 56.5 ps at TT against 60), as on node-29
  (45.40 ps), and failed on node-27 (46.6 ps) and node-24 (47.1 ps).
- Slew on node-24n is clean (electrical passes in signoff-node24n): the
  one net over the limit before (net20097, 34 loads of an SLVT BUFx10; 19
  pins at FF on node-24m) is split ahead of the detailed route by
  flow/ctn_node/presplit.tcl (PRESPLIT_NETS), since the global route's
  estimate reads it at 272 ps and cannot find it by a rule.
- Hold by threshold voltage in the ECO stage (flow/common/eco.tcl, three
  rounds in the top's configuration): each failing hold path slows its one
  data cell with the most setup in hand, and a cell whose output then
  misses setup takes its old flavour back. On node-24's route with the
  corrected views (node-24h, signoff-node24h) it took the FF hold misses
  from 1,248 to 993 (TNS -6,055 to -4,005 ps) and shift FF hold from
  -7.38 ps (36) to -2.15 ps (4); the worst, rst_net_n at -22.15 ps, and the
  child inputs into the tiles (-12 ps with their input buffer already RVT)
  need added delay, which only a new route can give. An earlier version had
  stopped with signal 11 on node-19's database; this one reads each path's
  instances before any timing query.
- The hold ECO on the routed top (flow/ctn_node/hold_eco.tcl, `make
  reroute-ctn_node REROUTE_HOLD_REPAIR=1`): on node-24's routed database
  it swapped 535 buffers on tight hold paths to SLVT and added 883 SLVT
  hold buffers, for hold 0.0 ps and setup +0.1 ps in its own timing
  (node-24r). The router's pass over the new nets stopped on flops' D
  pins without an access point (DRT-1231): three times on the same three
  flops, and, with those flops' nets routed again in full, 30% into the
  pass on two more, two of whose nets the ECO had not unrouted and no new
  cell stands near. A plain further pass on node-24's routed database,
  without the ECO (node24x), stops on the same three pins: further router
  passes on that database cannot run. The cause was not found, so no
  layout or sign-off run of node-24r exists. node-25 kept the ECO's cells
  and routed the top afresh (flow/ctn_node/refresh.tcl): its 1,130 SLVT
  hold buffers, 981 of them along the parent pins at the top edge of the
  top logic region, took global routing to 30 extra congestion iterations
  and 8.6% more wire, and after the router's first pass the strip's
  request buses ran 2.3 times longer, for setup -654 ps after the ECO
  stage (node-25s0). It was stopped; hold repair at the top needs fewer
  cells with more delay each, where the region has room.
- The tile's utilization, 54.74% routed on tile-15 against 52%, and the outline at 52%
  (Specification, section Outline from Measured Area) not yet taken into the
  floorplans.
- Quarter-load power is 55% of full load on stand-in netlists (power-1):
  operand isolation of the lane ALUs is the RTL change it calls for.
- The tile and the top are above their cell estimates (39,000 and 49,000
  cells against 26,000 and 18,000), within the sign-off size bars.
- The tile's mutant survivor ('~rst_n' stuck at 1 in the ingress request
  clock gate's enable, rtl/tile_ingress.v line 256) changes only that
  gate's clock activity, which the bench does not observe: it sees the
  node's ports only, and a check of the gate's clock would have to name
  internal nets that differ between the RTL, the mutants' netlist and the
  gate-level netlist. Listed, not killed.

## Tools

The project needs the machine's `signoff` command (its sign-off; only
SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts in
$FLOW_HOME, Yosys, Verilator, Icarus Verilog, KLayout, rumur (apt, for
`make model` only) and Python 3.

## Use

    make lint                       # Verilator lint of the whole node
    make bench                      # own build of the bench, all runs
    make model                      # Murphi models (outside CI)
    make place-port_tile            # tile through detailed placement
    make abstract-port_tile         # the placed tile's views, in the tile's flow variant place
    make final-port_tile            # tile clock tree, routing, ECO stage and GDS
    make views-port_tile            # the routed tile's views and insertion delay, for the top
    make place-ctn_node             # the top through placement, on the routed tile's views
    make final-ctn_node             # top clock tree, global route with the split of nets near the
                                    # slew limit, 12 router passes in one run, ECO stage, GDS
    make signoff                    # views-port_tile, final-ctn_node, signoff on both levels, own checks
    make reroute-ctn_node           # further router passes on a routed top (stop on DRT-1231, node24x)
    make multipass-ctn_node REROUTE_FROM=node24 REROUTE_VARIANT=node24n REFRESH_PASSES=20 PRESPLIT_NETS=net20097
                                    # a top's global route, named nets split for slew, then
                                    # detailed-routed again in one run of passes
    make retree-ctn_node REROUTE_FROM=node24 REROUTE_VARIANT=node26
                                    # the tree stage and global route again on a placed top
    make reroute-finish-ctn_node REROUTE_VARIANT=node24m REROUTE_SNAPSHOT=1
                                    # fillers, ECO stage and GDS from the router's database after a pass
    make refinish-ctn_node REROUTE_FROM=node24 REROUTE_VARIANT=node24e
                                    # the stages after the route again on a routed top
    make refresh-ctn_node           # hold and slew ECO, every wire taken up, routed afresh (node-25)
    make repin-ctn_node REROUTE_FROM=node24 REROUTE_VARIANT=node27g
                                    # the child pin plan again on a top's tree, then the global route
    make replace-ctn_node REROUTE_FROM=node24 REROUTE_VARIANT=node28 TILE_VARIANT=tile12
                                    # floorplan, placement, tree and global route again on a synthesized top
    make snapshot-finish-ctn_node REROUTE_FROM=node27 REROUTE_VARIANT=node27s7 REROUTE_SNAPSHOT=7 TILE_VARIANT=tile12
                                    # fillers, ECO stage and GDS from a router pass's database, in a variant of its own
    make presplit-ctn_node REROUTE_FROM=node28 REROUTE_VARIANT=node30g PRESPLIT_NETS=_53193_/A1
                                    # the split alone on a copy of a global route (a net, or the net on a load pin)
    make refinish-port_tile TILE_REFINISH_FROM=base TILE_REFINISH_VARIANT=tile12
                                    # the tile's stages after the route and its views again, in a variant
    make view-probe-port_tile       # one setup arc of the tile's view, with and without derates
    make flat-timing                # flat timing of the node with its 16 tiles
    scripts/route_pictures.sh node24m eco  # the routed pictures above, from the flow's images
    bash .ci/run                    # the CI checks (test command)

The sign-off runs of the top judge flow variants: signoff-node24w ran
`signoff run signoff/ctn_node.toml -D variant=node24 -D
synth_variant=node24 --record`; node-23 and node-24 start from node-22's
placed database with the tree stage of their commits, and node-24r from
node-24's routed database through `make reroute-ctn_node` (runs/).
node-27 starts from node-24's tree-stage database (make repin-ctn_node,
then multipass-ctn_node from node27g, stopped in pass 8 for time, then
snapshot-finish-ctn_node from pass 7 with TILE_VARIANT=tile12), and is
signed off with -D variant=node27s7 -D synth_variant=node27s7 -D
tile_variant=tile12. node-29 is `make multipass-ctn_node
REROUTE_FROM=node28 REROUTE_VARIANT=node29 REFRESH_PASSES=12
TILE_VARIANT=tile12` on node-28 (make replace-ctn_node REROUTE_FROM=node24
REROUTE_VARIANT=node28 TILE_VARIANT=tile12), signed off with -D
variant=node29 -D synth_variant=node29 -D tile_variant=tile12.
node-24e, node-24h, node-24m and node-24n start from
node-24's routed and global-routed databases through the targets above (node-24n: `make
multipass-ctn_node REROUTE_FROM=node24 REROUTE_VARIANT=node24n
REFRESH_PASSES=20 PRESPLIT_NETS=net20097`, stopped at its fillers, then
`make reroute-finish-ctn_node REROUTE_VARIANT=node24n
REROUTE_SNAPSHOT=16`); their sign-off runs were partial (signoff-node24e,
-node24h, -node24m, -node24n, --only with their own --out). The tile's
views were written again with the derate correction (views-2) before
node-24h and node-24n were timed.
The tile's whole runs judged its variant eco, its ECO stage run again on
the routed database, and then tile12, the same with the committed child
budgets.

`make signoff` (scripts/signoff_all.sh) builds both levels in their base
flow variants from a clean checkout: `make views-port_tile` (the tile to
GDS with its ECO stage, and its views), then `make final-ctn_node` (the top
on those views: synthesis, placement, the tree stage, the global route
with flow/ctn_node/grt_split.tcl, 12 router passes in one run with
flow/ctn_node/drt_snapshots.tcl, the ECO stage, GDS), then `signoff run`
on both levels without -D, and the own checks, all on the base
databases. The tile's insertion delay reaches the top's tree from the
views' files, not from a figure in the configuration. The variant targets
above (replace-, retree-, repin-, refresh-, reroute-, multipass- and
presplit-ctn_node, refinish-port_tile, and their scripts
flow/ctn_node/presplit.tcl, refresh.tcl, hold_eco.tcl, reroute.tcl,
repin.tcl) are not part of that chain; they stay in the tree for the runs
that used them, and ran as committed at 9d40c26.

node-34 and tile-16 are the databases of that chain's layout steps
(`make views-port_tile`, then `make final-ctn_node`, at 466579a). node-34
was first judged in parts rather than by the chain's whole run, since drc
had been estimated at many core-hours at the top (it took 58 minutes on 8
cores, signoff-node34h, `--only drc`): `signoff run signoff/ctn_node.toml --only
parasitics,corners,slack,electrical,routing,placement,macros,grid,lvs,power,ir
--out build/signoff_node34a`, `--only
clocks,equiv,rtl,gatesim,structure,crossings,size,design,sdc,constrained,exceptions,levels,goals`
(node34b), `--only lock,antenna,frozen,rebuilt,faults` (node34d), `--only
slack,sdc,constrained,exceptions` with the constraints of 8516ea7
(node34e), `--only bench,goals` (node34f) and `--only coverage,mutants`
(node34g), each without -D. The own
checks ran as the chain runs them, on the same databases.

The test command is `bash .ci/run`. It installs its Debian packages, then runs
scripts/ci_checks.sh: the lock; `signoff run --only lock,design,bench,coverage,mutants`
on ctn_node; the port tile's flow through global placement and its early
sign-off; the tile's placement, its placed views (flow variant place) and the
floorplan and scan check (and that check on a bad input); the top's synthesis
on the placed tile's views and its early sign-off. Its last run (ci-27, a
fresh clone of a8a21bd with an empty HOME, 3 cores beside node-34's sign-off
runs) gave 10 passed, 0 failed in 23 minutes; ci-26 (749fda8) failed the
top's early sign-off on that commit's shift constraints, which 8516ea7
mended, and ci-25 (466579a) passed in 22. 20 minutes is the aim, mostly spent in the
tile's global placement and placement, with the mutants beside them.

build/ is a link to a folder under /var/cache, made by hand and not
committed.
