==============================
Loudi-CTN: Port Tile Placement
==============================

tile-1
======

The first synthesis of the full tile (INGRESS_DEPTH 4, FOLD_DEPTH 20, commit
edf1daf) gave 39,187 cells and 5,739 um2 (synth_stat.txt). The first
floorplan, at the plan's 69 by 125 um, needed a density of 0.82: global
placement inflated the cells by 18% for routability and reported a weighted
congestion of 1.63. The floorplan was resized from the placed cell area to
84.888 by 152.28 um (core 12,881 um2), and the placed tile then gave::

    cells          40244 (scan flops 9457, clock gates 37)
    cell area      6543 um2
    utilization    50.8% of the core less macros
    Vt R 55.6%, L 35.1%, SL 9.3%
    worst slack max 81.3
    tns max 0.0
    Total overflow 0 (M2 45%, M3 63%, M4 37%, M5 32% of resources)

The worst path runs from the converted-head queue through the fold's lane
ALU into the fold output register.

tile-2
======

All ingress depths from 2 to 6 lie above the 26,000 cells aimed at, so the
nearest, 2, was chosen, and FOLD_DEPTH was set to 23 to cover the credit
loop of the innermost tiles (commit 49a207c). Synthesis gave 39,036 cells and
5,792 um2. Placed on the same floorplan with the same scripts::

    cells          40440 (scan flops 9729, clock gates 38)
    cell area      6649 um2
    utilization    51.6% of the core less macros
    Vt R 55.1%, L 36.6%, SL 8.2%
    worst slack max 71.7
    tns max 0.0
    Total overflow 0 (M2 46%, M3 65%, M4 40%, M5 32%)

Worst path: u_convert.queue0[332] to u_fold.out_data[335], +71.7 ps. The
tile meets the placed target (no worse than -45 ps) with 72 ps to spare.
Hold, the clock tree and routing were not run.

ci-1
====

The first run of the CI checks in a fresh clone (commit of the plan's
measured results) placed the tile with the widened child budgets of the
neighbours' clock mismatch. The floorplan check then failed on its
utilization target::

    FAIL  utilization of the core is 52.1%, over 52%
    ok    every pin on its side, 859 chained pairs at mirrored heights
    ok    2 scan chains, each in one clock domain, covering 9729 flops

The tile was widened by 2.16 um, 40 sites and a whole number of M4 and M5
pitches so that mirrored pins stay on track, to 87.048 by 152.28 um, and the
strip by 16 times that, to 1,604.232 um. The same run's early sign-off of the
tile on its global placement passed lock, placement (taps), sdc, constrained
and exceptions.

ci-2
====

The CI checks in a fresh clone after the widening (commit of the tile's
typical view) passed all ten steps::

    ok    utilization of the core is 50.7% (at most 52%)
    ok    2 scan chains, each in one clock domain, covering 9729 flops
    PASS  mutants      2 of 2 items passed, 864 s
    10 passed, 0 failed

The early sign-off of the tile (on its global placement) and of the node (on
its synthesized netlist with the tile's views) passed sdc, constrained and
exceptions.
