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

The design is **not signed off**. It has been placed at both levels; clock
tree, routing, GDS and a whole `signoff run` are the next milestone.

## Targets and results

Each measured figure names the run (runs/runs.rst) and the commit that gave it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| clk_net period at SS | 909 ps | tile: +33.3 ps placed setup WNS, TNS 0 (widened tile) | tile-3 |
| | | top: -728.8 ps (node-1, 43f10fb) and -907.4 ps with 1,393 overflow (node-2) | node-1, node-2 |
| Reductions per 1,000 cycles | 1,000 | 1,000 | rtl-2 |
| Reduction latency | 33 cycles or fewer | 26 | rtl-2 |
| Release latency | 12 cycles or fewer | 11 | rtl-2 |
| Cells per tile (estimate 26,000, limit 52,000 x 1.5) | 26,000 | 39,036 synthesized, 40,440 placed | tile-2, 49a207c |
| Cells of the top (estimate 18,000, limit 36,000 x 1.5) | 18,000 | 48,085 synthesized (own) | node-1, 43f10fb |
| INGRESS_DEPTH, FOLD_DEPTH | 2 to 6 | 2 and 23 | tile-1, tile-2 |
| Tile utilization | 52% | 50.7% on the widened tile (51.6% before) | ci-2, tile-2 |
| Global route overflow, tile | 0 | 0 | tile-2 |
| Mutants caught | 85% of 30, 70% of 20 | 96.7% and 100% | rtl-2 |
| Coverage | 90% lines and branches | 99.3% and 98.5% | rtl-1, 5afb14c |
| Channels between tiles | 10 um at most | 6.264 um (floorplan) | flow/ctn_node/config.mk |
| Static IR drop, idle and quarter power, gated flops, SLVT share | see doc/plan.rst | not measured yet | |

## What is closed and what is open

Closed: the specification, interface and integration notes; the design
review table (doc/design_review.rst) with its test or run for every finding;
the Python reference model and two Murphi models (make model); the RTL of
both levels at full size; the self-checking bench with eleven runs, passing,
with the mutants and coverage bars met; constraints for both modes at both
levels; the flow of both levels through placement with its own floorplan,
pin plan, macro placement, power grid and scan scripts; the tile's placed
timing.

Open, each listed in signoff/pending with its figure:
- The top's placed timing misses 909 ps by 729 ps. The worst paths start at
  the SRAMs' read data and run through the combine's stage B.
- The tile and the top are above their cell estimates (39,000 and 48,000
  cells against 26,000 and 18,000), within the sign-off size bars.
- Clock trees, routing, GDS, the whole sign-off run, power, IR drop and the
  project's own scripts for the targets that signoff does not measure.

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
    bash .ci/run                    # the CI checks (test command)

The test command is `bash .ci/run`. It installs its Debian packages, then runs
scripts/ci_checks.sh: the lock; `signoff run --only lock,design,bench,mutants`
on ctn_node; the port tile's flow through global placement and its early
sign-off; the tile's placement, views and the floorplan and scan check (and
that check on a bad input); the top's synthesis and its early sign-off. Its last run
(ci-2) gave 10 passed, 0 failed in about 50 minutes, over the 20 minutes
aimed at, mostly in the tile's placement and the mutants.

build/ is a link to a folder under /var/cache, made by hand and not
committed.
