# Loudi-CTN level-1 combining node

Loudi-CTN is the first-level barrier and reduction node of a 256-core
processor, built as one hard macro in ASAP7 at 1.1 GHz (909 ps). It takes
288-bit flits from 16 core complexes, folds the flits of each group into one
544-bit reduction (INT32, INT64 and FP32 add, min, max, AND, OR and XOR,
bit-exact and independent of arrival order) for the level-2 node, and
multicasts each release from the level-2 node back to all 16 children. It has
two levels: the port tile (`port_tile`, placed 16 times) and the top
(`ctn_node`) with the sweep control, the combine, 11 SRAM macros and the APB
registers. The specification, the interface specification and the
integration notes are in doc/.

![Routed node (node-34, make signoff's top at 466579a on tile-16's views): 16 tiles and the top logic region between tiles 7 and 8 (scripts/route_pictures.sh base base)](runs/pictures/ctn_node_routed.png)

The pictures of the routed tile and of the top logic region are in
runs/pictures.

## Status

The design is **not signed off**. Both levels come from the layout steps of
`make signoff` on a clean build folder at 466579a: tile-16 (`make
views-port_tile`) and node-34 (`make final-ctn_node` on tile-16's views).
Every layout figure below is read on those two databases; the bench,
coverage and mutant figures are those of the same sign-off runs on the
frozen RTL.

- Port tile: the whole `signoff run` of tile-16 gives **SIGNOFF PASS**
  (signoff-tile-9).
- Top: the whole `signoff run` of node-34 gives **SIGNOFF OPEN**
  (signoff-node34w, 1 h 40 min on 14 cores, recorded in runs/signoff.csv;
  constraints of 8516ea7): 26 checks pass, among them routing, LVS, DRC,
  clocks and the SDC audit; slack, electrical and ir are open, and each of
  their failing items stands in signoff/pending with its figure.
- The own checks of what sign-off does not measure (runs/own_checks.rst)
  ran on the same databases: the tile's utilization, quarter-load power,
  the routed top's clock report and flat timing miss; the others pass.

## Targets and results

Runs are listed in runs/runs.rst; sign-off runs name the `signoff run`
that gave the figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS at every level | tile **SIGNOFF PASS**; top **SIGNOFF OPEN** (26 passed; open: slack, electrical, ir) | signoff-tile-9; signoff-node34w |
| clk_net setup at SS, tile | 0 ps at sign-off | +0.85 ps | signoff-tile-9 |
| Hold, tile | 0 ps | +3.55 ps | signoff-tile-9 |
| clk_net setup at SS, top | 0 ps at sign-off | **-44.0 ps** (201 endpoints, TNS -2,344.4 ps) | signoff-node34w |
| Hold, top | 0 ps | met at SS; **-7.3 ps at TT** (6 endpoints); **-35.2 ps at FF** (3,476 endpoints, TNS -54.2 ns); **-29.4 ps in shift mode at FF** (1,366) | signoff-node34w |
| scan_en at the shift clock | timed | top: setup +848 ps at SS (into tile 15's scan_en), hold +0.2 ps at FF; tile: setup +4,017.5 ps at SS | signoff-node34w (setup), signoff-node34e (hold); signoff-tile-9 |
| Flat timing across the hierarchy | met | **func SS setup -44.0 ps** (49 endpoints), **hold -6.4 ps** (4); **func FF hold -25.0 ps** (2,447); shift FF hold -25.0 ps (45), shift SS hold -6.4 ps (4), where the shift sessions read the shift constraints before 8516ea7 | flat-7 (make flat-timing) |
| Global route overflow | 0 | tile 0; top 0 | tile-16; node-34 |
| Router violations, DRC, LVS | 0, pass | tile 0, DRC and LVS pass; top 0, DRC (0 violations on the 516 windows that the deck samples of 2,576; 263,616 markers in 20 rules that stock blocks also break are not judged) and LVS pass | signoff-tile-9; signoff-node34w |
| Slew | Liberty's 320 ps | tile: none; top: **31 pins at SS (341.5 ps), 39 at FF (362.7 ps)**, all loads of net20566 | signoff-tile-9; signoff-node34w |
| Clock port-register skew | 45.45 ps (5% of the period) | tile 25.2 ps; top 41.4 ps (0 of 846 over) | signoff-tile-9; signoff-node34w |
| Top clock tree, tiles against neighbours and top registers | 20 ps | tree stage: pass (3.1 and 3.6 ps of tile-pin spread at SS and FF); routed: neighbours pass, **3 faults** of tiles 7 and 8 against the top registers (-29.3 ps at SS, +39.8 and +40.0 ps at FF) | make clock-report-ctn_node, at 4_cts and at 6_final |
| Tile clock insertion delay | allowed for by the top | 251.8 ps SS, 154.3 ps FF, 189.7 ps TT, read by the top's tree from the views' files | tile-16's views |
| Static IR drop | 0.5% tile, 2.5% top | tile VDD 0.164%, VSS 0.140%; top VDD 2.33%, **VSS 2.59%** (18.1 mV at clock_sram_4) | signoff-tile-9; signoff-node34w |
| Power at TT, workload | reported | tile 5.946 mW; top 181.5 mW (tiles and SRAMs included) | signoff-tile-9; signoff-node34w |
| Idle power | 15% of full load at most | 2.6% | make check-power |
| Quarter-load power | 50% of full load at most | **58.9%** | make check-power |
| Flops behind clock gates | 90% at least | tile 99.43%, top 93.99% | make check-area |
| SLVT share | 28% of cells at most | tile 8.63%, top 11.66% | make check-area |
| Tile utilization | 52% | **54.74%** routed | make check-area |
| Top logic utilization | 52% | 47.23% routed | make check-area |
| Channels between tiles | 10 um at most | 6.264 um; 7.344 and 7.354 um to the top logic | make check-area |
| Scan shift through every chain | all chains | tile 2 chains, top 17 chains shift | make check-scan-port_tile, check-scan-ctn_node |
| Reductions per 1,000 cycles | 1,000 | 1,000 | signoff-node34w (bench) |
| Reduction latency | 33 cycles or fewer | 27 | signoff-node34w (bench) |
| Release latency | 12 cycles or fewer | 11 | signoff-node34w (bench) |
| Mutants caught | 85% of all, 70% of control | top 96.7% and 100%; tile 100% and 95% | signoff-node34w; signoff-tile-9 |
| Coverage | 90% of lines and branches | top 99.38% and 98.94%; tile 100% and 100% | signoff-node34w; signoff-tile-9 |
| Cells per tile | 26,000 (estimate) | 39,036 synthesized (35,605 counted by sign-off, at most 78,000) | tile-16; signoff-tile-9 |
| Cells of the top | 18,000 (estimate) | 50,620 synthesized, tiles and macros aside (48,874 counted by sign-off, at most 54,000) | node-34; signoff-node34w |
| INGRESS_DEPTH, FOLD_DEPTH | 2 to 6 | 2 and 23 | the RTL's parameters |
| Die outline at 52% | at RTL freeze | tile 93.528 x 152.28 um; strip 1,703.6 x 156.6 um (10.9:1) | Specification, section Outline from Measured Area |

The own-check figures come from `make check-*`, `make clock-report-ctn_node`
and `make flat-timing` on tile-16 and node-34 (runs/own_checks.rst).

## Open items

Each is listed in signoff/pending with its figure. The top's sign-off rows
give node-34's figures from signoff-node34w and its partial runs
signoff-node34a and -node34e, which read the same figures.

- **Setup at SS, top: -44.0 ps**, 201 endpoints: 192 parent release data
  inputs into u_release.in_data_q (-29.6 ps), 2 paths from u_vec_capture's
  compare registers into u_combine lane 0 (-44.0 ps) and child_flit_valid
  into 7 tiles (-11.1 ps). The parent release inputs also miss hold at FF by
  20.0 ps: the constraints' derates on the top's long clock paths (831 ps to
  its registers at SS) close their window.
- **Hold, top: -35.2 ps at FF** (3,476 endpoints: 3,156 child flit data
  inputs into the tiles, 70 release data outputs into the tiles at
  -29.4 ps, rst_net_n, parent_rel_valid, parent_flit_credit and 242 parent
  release data inputs), **-7.3 ps at TT** (6) and **-29.4 ps in shift mode
  at FF** (1,366). The misses at the child data inputs come with the routed
  clock trunk: after the ECO stage's trim the tiles' clock pins arrive
  21.6 ps after their target at FF and 25.7 ps before it at SS. The routed
  trunk's delay changes less between the corners (553 against 395 ps, 1.40
  times) than the register tree's (831 against 528, 1.57) and the tile's
  own tree (252 against 154, 1.63), so no trim of the trunk serves both
  corners. The next step is a trunk with more cell and less wire delay, or
  hold delay at the child inputs that survives the route.
- **Slew, top:** 31 pins at SS (341.5 ps) and 39 at FF (362.7 ps), all loads
  of net20566 (116 loads of one BUFx10). The flow splits nets by a rule on
  the global route's slew estimate (flow/ctn_node/grt_split.tcl: 8 loads or
  more, a load at 250 ps or more); that estimate read this net at 164.0 ps
  (flow/ctn_node/grt_slew_probe.tcl), so the rule did not take it. It is
  the only net with more than 81 loads: a rule on load count would, which
  needs a new route of the top.
- **Static IR drop, top:** VSS 2.59% against 2.5% at the SRAM clock buffer
  clock_sram_4.
- **Clock report and flat timing** (own checks): the routed top's 3 clock
  faults and flat-7's misses above share the causes of the setup and hold
  items. The clock-report step of `make signoff` reads the tree stage
  (4_cts), where the top passes; the faults are those of `make
  clock-report-ctn_node CLOCK_STAGE=6_final`.
- **Tile utilization: 54.74%** of the routed core against 52%: the clock
  tree, hold buffers and repair grow the placed 50.7%. The outline at RTL
  freeze is sized from this figure and not yet taken into the floorplans.
- **Quarter-load power: 58.9%** of full load against 50%: a tile whose
  child does not send still spends power as the sweep vector passes its
  fold stages. Operand isolation of the lane ALUs is the RTL change that
  would address it.
- **Cell counts** above the estimates: tile 39,036 against 26,000 and top
  50,620 against 18,000 synthesized, within sign-off's size bars.
- **SRAM power:** the locked limits add the requirements' per-SRAM power
  estimate to the power that the SRAMs' Liberty views already give, so
  power and IR drop are judged at about six times the SRAM current that the
  requirements state. This is listed as a locked limit that misstates the
  requirements (sram_power_estimate).
- **Mutant survivors**, listed and not killed: top, u_apb.ready_seen_q stuck
  at 1, which changes only which STATUS bits a pclk reset may set in its
  first cycles, as the specification allows; tile, '~rst_n' stuck at 1 in
  the ingress request clock gate's enable (rtl/tile_ingress.v), which
  changes only that gate's clock activity, not seen at the node's ports.

## Tools

The project needs the machine's `signoff` command (its sign-off; only
SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts in
$FLOW_HOME, Yosys, Verilator, Icarus Verilog, KLayout, rumur (apt, for
`make model` only) and Python 3.

## Use

    make lint                   # Verilator lint of the whole node
    make bench                  # own build of the bench, all runs
    make model                  # Murphi models (outside CI)
    make place-port_tile        # tile through detailed placement
    make abstract-port_tile     # the placed tile's views (flow variant place)
    make final-port_tile        # tile clock tree, routing, ECO stage and GDS
    make views-port_tile        # the routed tile's views and insertion delay, one corner a session
    make place-ctn_node         # the top through placement, on the routed tile's views
    make final-ctn_node         # top clock tree, global route with the split rule, router passes
                                # in one run, ECO stage, GDS
    make check-area             # utilization, channels, SLVT share, gated flops
    make check-scan-port_tile check-scan-ctn_node check-four-state check-power
    make clock-report-ctn_node  # the top's clock tree (CLOCK_STAGE=6_final for the routed top)
    make flat-timing            # flat timing of the node with its 16 tiles
    make signoff                # all of the above from views-port_tile on, then signoff on both levels
    bash .ci/run                # the CI checks (test command)

`make signoff` (scripts/signoff_all.sh) runs `make views-port_tile`, `make
final-ctn_node`, `signoff run` on signoff/port_tile.toml and
signoff/ctn_node.toml (the base flow variants), and the own checks. On
node-34 and tile-16 it ends with the top's SIGNOFF OPEN and the own
checks' misses above.

The variant targets of earlier layouts (replace-, retree-, repin-,
refresh-, reroute-, reroute-finish-, refinish-, snapshot-finish-,
multipass- and presplit-ctn_node, refinish-port_tile, and their scripts
flow/ctn_node/presplit.tcl, refresh.tcl, hold_eco.tcl, reroute.tcl and
repin.tcl) are not part of `make signoff` or CI. They stay in the tree for
the runs that used them (runs/node_place.rst) and ran as committed at
9d40c26.

The test command is `bash .ci/run`. It installs its Debian packages, then
runs scripts/ci_checks.sh: the lock; `signoff run --only
lock,design,bench,coverage,mutants` on ctn_node; the port tile's flow
through global placement and its early sign-off; the tile's placement, its
placed views and the floorplan and scan check (and that check on a bad
input); the top's synthesis on the placed tile's views and its early
sign-off. Its last run, ci-28 (a fresh clone of 3010219 with an empty
HOME, the machine to itself), gave 10 passed, 0 failed in 16 minutes.

build/ is a link to a folder under /var/cache, made by hand and not
committed.
