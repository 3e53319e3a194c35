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

The design is **not signed off**. Both levels are placed, and the port
tile has its clock tree and a detailed route without violations; detailed routing, GDS, the whole
`signoff run` of each level and the top's clock tree are open.

## Targets and results

Each measured figure names the run (runs/runs.rst) and the commit that gave it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| clk_net period at SS, tile | 909 ps, WNS no worse than -45 ps placed | +33.3 ps placed, TNS 0; +14.6 ps after the tree, +8.2 ps after global route | tile-3; tile-6, 4e18260 |
| Hold, tile | 0 ps | +6.0 ps after the tree (margin 6 ps), 1,609 hold buffers | tile-6, 4e18260 |
| clk_net period at SS, top | 909 ps, WNS no worse than -45 ps placed | -183.7 ps, TNS -9.3 ns placed (-176.5 ps in node-9, -728.8 ps in node-1) | node-10, b382b06 |
| Global route overflow | 0 | tile 0 after the tree; top 10 placed | tile-6; node-3, 267b433 |
| Reductions per 1,000 cycles | 1,000 | 1,000 | rtl-4, 93d3904 |
| Reduction latency | 33 cycles or fewer | 26 | rtl-4 |
| Release latency | 12 cycles or fewer | 11 | rtl-4 |
| Cells per tile | 26,000 (estimate) | 39,036 synthesized | tile-2, 49a207c |
| Cells of the top | 18,000 (estimate) | 47,822 synthesized (own) | node-9 |
| INGRESS_DEPTH, FOLD_DEPTH | 2 to 6 | 2 and 23 | tile-1, tile-2 |
| Tile utilization | 52% | 50.7% placed | tile-3 (check-area) |
| Top logic utilization | 52% | 39.4% placed | node-2 (check-area) |
| Channels between tiles | 10 um at most | 6.264 um, 7.354 um to the top logic | node-2 (check-area) |
| SLVT share | 28% of cells at most | tile 8.3%, top 11.8% placed | tile-3, node-2 (check-area) |
| Flops behind clock gates | 90% at least | tile 99.4%, top 92.5% | tile-3, node-2 (check-area) |
| Idle power | 15% of full load at most | 0.9% (no clock tree, top unplaced) | power-1, 55b2d2f |
| Quarter-load power | 50% of full load at most | **55.0% (miss)** (no clock tree, top unplaced) | power-1, 55b2d2f |
| Mutants caught | 85% of all, 70% of control | 96.7% and 100% | rtl-4 |
| Coverage | 90% lines and branches | 99.3% and 98.6% | rtl-3, rtl-4 |
| Static IR drop | 3% per rail | not measured yet | |

## What is closed and what is open

Closed: the specification, interface and integration notes; the design
review table (doc/design_review.rst) with its test or run for every finding;
the Python reference model and two Murphi models (make model); the RTL of
both levels at full size; the self-checking bench with eleven runs, passing,
with the mutants and coverage bars met; constraints for both modes at both
levels; the flow of both levels through placement with its own floorplan,
pin plan, macro placement, power grid and scan scripts; the tile's placed
timing; the tile's clock tree (own gate balancing) and global route; the
own checks of what sign-off does not measure (runs/own_checks.rst), each
seen to fail on its bad input; make signoff.

Open, each listed in signoff/pending with its figure:
- The top's placed timing misses by 183.7 ps (node-10), on the 64-bit add
  and 63-bit comparator of combine stage B, which synthesis maps partly as
  ripples of MAJ cells while meeting 909 ps in its own model without wires.
- Quarter-load power is 55% of full load on stand-in netlists (power-1):
  a tile whose child is silent still toggles its lane ALUs as the sweep
  vector passes. Operand isolation of the lane ALUs is the next RTL change.
- The tile routed with 0 violations and no antenna violation (tile-6), but
  its ECO stage, GDS and views did not run, and neither did the top's
  clock tree (scripts written, flow/ctn_node/clock_tree.tcl, not yet run
  on the current placement), routing and GDS. No whole `signoff run`, flat
  timing or IR drop yet.
- The tile and the top are above their cell estimates (39,000 and 48,000
  cells against 26,000 and 18,000), within the sign-off size bars.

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
(ci-3, a fresh clone of b382b06 with an empty HOME) gave 10 passed, 0 failed
in 34 minutes, over the 20 minutes aimed at, mostly in the tile's global
placement and the mutants.

build/ is a link to a folder under /var/cache, made by hand and not
committed.
