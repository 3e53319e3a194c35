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

![Placed port tile: flops blue, clock gates red, buffers green, logic grey](runs/pictures/port_tile_placed.png)

![Placed node (run node-10): 16 tiles and the top logic with its SRAM pairs; flops blue, clock gates red, buffers green](runs/pictures/ctn_node_placed.png)

The design is **not signed off**. The port tile is routed and taken to GDS,
and its whole `signoff run` is SIGNOFF OPEN with only the slew of 10 pins
open (signoff-tile-3). The top has its strip clock tree and a global route
without overflow (node-13), but its detailed route was stopped in its
second pass (24,908 violations after the first), so it has no GDS or whole
`signoff run`, and its timing at SS and its hold after the tree are open.

## Targets and results

Each measured figure names the run (runs/runs.rst) and the commit that gave it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| clk_net period at SS, tile | 909 ps, WNS no worse than -45 ps placed; 0 at sign-off | +33.3 ps placed (tile-3); +3.6 ps setup at sign-off, SS and FF, func and shift | tile-3; signoff-tile-2, 2dc29eb |
| Hold, tile | 0 ps | +3.0 ps at sign-off | signoff-tile-2, 2dc29eb |
| clk_net period at SS, top | 909 ps, WNS no worse than -45 ps placed | **-347.9 ps, TNS -35.5 ns placed** (node-13, density 0.68); -254.8 ps, TNS -66.8 ns in node-12, both with the routed tile's views (-183.7 ps with the placed tile's views in node-10) | node-13, 7114302; node-12, 62f81ea |
| Hold, top | 0 ps | **6,339 endpoints under 0 at FF after the tree** (worst -237.5 ps); repair stopped at 18,848 buffers | node-12, 21e334c |
| Global route overflow | 0 | tile 0; top 0 after the tree (node-13; 995 to 3,782 and not cleared in node-12) | tile-6; node-13 |
| Router and DRC deck markers, tile | 0 | 0 | signoff-tile-2 |
| Slew, tile | Liberty's 320 ps | **10 pins over at SS (343.1 ps), 7 at FF** | signoff-tile-2 |
| Tile clock insertion delay | allowed for by the top | 269.5 ps SS, 167.3 ps FF | views of tile-6 |
| Top clock tree: tiles, neighbours, top registers | 20 ps between neighbours | tiles within 2.3 ps, neighbours 1.0 ps; **top registers 24.0 ps from the tiles at FF, spread 156.1 ps at SS** (node-12, clock-report-ctn_node); **54.9 ps at FF, spread 98.8 ps** (node-13, flow summary) | node-12, node-13 |
| Reductions per 1,000 cycles | 1,000 | 1,000 | rtl-4, 93d3904; signoff-tile-2 |
| Reduction latency | 33 cycles or fewer | 26 | rtl-4; signoff-tile-2 |
| Release latency | 12 cycles or fewer | 11 | rtl-4; signoff-tile-2 |
| Cells per tile | 26,000 (estimate) | 39,036 synthesized, 44,637 logic cells routed (physical-only cells not counted) | tile-2, 49a207c; tile-6 final |
| Cells of the top | 18,000 (estimate) | 49,484 synthesized (own), 69,797 placed | node-12 |
| INGRESS_DEPTH, FOLD_DEPTH | 2 to 6 | 2 and 23 | tile-1, tile-2 |
| Tile utilization | 52% | 50.7% placed; **54.8% routed** | tile-3; tile-6 final (check-area) |
| Top logic utilization | 52% | 39.4% placed | node-2 (check-area) |
| Channels between tiles | 10 um at most | 6.264 um, 7.354 um to the top logic | node-2 (check-area) |
| SLVT share | 28% of cells at most | tile 8.55% routed, top 8.3% placed | tile-6 final (check-area), node-12 |
| Flops behind clock gates | 90% at least | tile 99.43% routed, top 92.5% placed | tile-6 final, node-2 (check-area) |
| Tile power at TT | (no bar) | 6.01 mW, 1.33 mW of it clock | signoff-tile-2 |
| Static IR drop | 0.5% tile, 2.5% top | tile 0.15% (1.03 mV); top not measured | signoff-tile-2 |
| Idle power | 15% of full load at most | 0.9% (no clock tree, top unplaced) | power-1, 55b2d2f |
| Quarter-load power | 50% of full load at most | **55.0% (miss)** (no clock tree, top unplaced) | power-1, 55b2d2f |
| Mutants caught | 85% of all, 70% of control | 96.7% and 100% (node); tile's run passes with one survivor | rtl-4; signoff-tile-2 |
| Coverage | 90% lines and branches | 99.3% and 98.6% | rtl-3, rtl-4 |
| Scan shift through every chain | all chains | tile: 2 chains of 4,930 and 4,799 flops pass; top not final | tile-6 final (check-scan-port_tile) |

## What is closed and what is open

Closed: the specification, interface and integration notes; the design
review table (doc/design_review.rst) with its test or run for every finding;
the Python reference model and two Murphi models (make model); the RTL of
both levels at full size; the self-checking bench with eleven runs, passing,
with the mutants and coverage bars met, and coverage in CI; constraints for
both modes at both levels; the flow of both levels through placement with
its own floorplan, pin plan, macro placement, power grid and scan scripts;
the tile's clock tree (own gate balancing), routing, ECO stage, GDS and
views, one corner to a session; the tile's whole `signoff run` in both modes
at every corner, open only for slew; the top's strip trunk to the 16 tiles
within 2.3 ps; the own checks of what sign-off does not measure
(runs/own_checks.rst), each seen to fail on its bad input; make signoff.

Open, each listed in signoff/pending with its figure:
- The top's timing: -347.9 ps placed (node-13), on the request capture's
  reset gating, which crosses the strip twice, and on stage B of the
  combine lanes; both need RTL changes (a registered reset and capture
  beside the tiles, and a further stage in stage B, within the latency
  budget of 33 cycles).
- The top's clock tree: its registers spread over 156 ps at SS, the
  ungated ones earliest, and its register branch misses the tiles by 24 ps
  at FF, which left 6,339 hold misses at FF and stopped hold repair at
  18,848 buffers. The first pass to GDS is therefore taken without repair
  after the tree (CTS_SKIP_REPAIR).
- The top's routing: at a placement density of 0.68 the top's logic stays
  in its region and the global route of the tree has no overflow
  (node-13), but the detailed router's first pass took 77.5 minutes and
  left 24,908 violations, and its second pass was stopped at the end of the
  session; no GDS, whole `signoff run`, flat timing or IR drop of the top
  yet.
- The tile's slew at 10 pins (343 ps against 320 ps at SS): the ECO stage
  repairs it, at the cost of a detailed route of the whole tile.
- The tile's utilization, 54.8% routed against 52%; the outline is resized
  at RTL freeze, which is not declared yet.
- Quarter-load power is 55% of full load on stand-in netlists (power-1):
  a tile whose child is silent still toggles its lane ALUs as the sweep
  vector passes. Operand isolation of the lane ALUs is the next RTL change.
- The tile and the top are above their cell estimates (39,000 and 49,000
  cells against 26,000 and 18,000), within the sign-off size bars.
- A mutant of the tile's sign-off run survives: the reset term of the
  ingress request clock gate's enable stuck at 1 (rtl/tile_ingress.v line
  256), which only keeps that gate open; the bench sees the node's ports
  only and has no check of gated clock activity yet.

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
    make place-ctn_node             # tile views, then the top through placement
    make final-port_tile            # tile clock tree, routing, ECO and GDS
    make signoff                    # both levels to GDS, signoff, own checks
    bash .ci/run                    # the CI checks (test command)

The test command is `bash .ci/run`. It installs its Debian packages, then runs
scripts/ci_checks.sh: the lock; `signoff run --only lock,design,bench,coverage,mutants`
on ctn_node; the port tile's flow through global placement and its early
sign-off; the tile's placement, views and the floorplan and scan check (and
that check on a bad input); the top's synthesis and its early sign-off. Its last run
(ci-5, a fresh clone of 15fd57d with an empty HOME) gave 10 passed, 0 failed
in 35 minutes, over the 20 minutes aimed at, mostly in the tile's global
placement and the mutants; ci-4 (331a183) passed too.

build/ is a link to a folder under /var/cache, made by hand and not
committed.
