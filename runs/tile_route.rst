======================================
Loudi-CTN: Port Tile Clock Tree, Route
======================================

The tile's clock tree, routing and finishing were run on the placement of
tile-3 (87.048 um wide, INGRESS_DEPTH 2, FOLD_DEPTH 23). Setup and hold
were repaired after the tree with the constraints read again against the
tree's mean clock arrival (flow/common/post_cts.tcl), with a hold margin of
6 ps and a setup margin of 5 ps, both corners loaded.

tile-4
======

The stock tree builder (BUFx12, clock wires estimated on M5) left the
registers' latencies spread over 190 ps, and hold repair stopped at the
buffer limit::

    [INFO RSZ-0046] Found 8049 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9002 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Two causes were found in the paths. The builder balances the clock gates'
outputs but not the subtrees below them, whose depth follows their spread
(a fold-queue entry on two levels at 1,133 ps, another on three at 1,185
ps, a fold stage on four). And the chains, stitched by location alone, ran
between registers of different gates, so that each Q-to-SI path saw the
full derated skew of two branches. The fixes: delay buffers in front of the
early gates (flow/common/balance_gates.tcl), and chains stitched by clock
branch (by_clock_branch in flow/common/scan_util.tcl).

tile-5
======

With both fixes the gates' mean latencies came within 30 ps, and::

    [INFO RSZ-0046] Found 930 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2050 hold buffers.
    worst slack max 14.6   worst slack min 6.0   tns max 0.0

Global routing then overflowed by 172 in the north-west corner, where 785
BUFx2 stood in 12 by 9 um beside 192 pins. Counted by what they feed, 1,900
of the 2,050 hold buffers served input ports: the child flit data (about
four each, hold budget -20 ps), rel_in_data and vec_in_data.

tile-6
======

The ingress clock gates were left out of the balancing (CLOCK_EARLY_GATES
in flow/port_tile/config.mk), so their registers are clocked 28 to 33 ps
before the latest branch::

    balance_gates: 2 buffers, branch means within 25.0 ps
    balance_gates: u_ingress.g_entry\[0\].u_gate.u_icg left 29.0 ps early
    [INFO RSZ-0032] Inserted 1609 hold buffers.
    worst slack max 14.6   worst slack min 6.0   tns max 0.0

Global routing finished without overflow (M3 at 74% of its resources, the
fullest layer), with a clock slack of +8.2 ps after its repair (105 hold
buffers more).

Detailed routing of tile-6 (6 threads) ran its iterations from 21,120
violations after the first pass to 3,806, 2,511, 26, 22 and 12, and to 0
after the eighth (stubborn tiles) iteration, at a peak of 17.9 GB. A first
attempt had been killed by the kernel for memory while two flat-timing
sessions of 13 GB each ran beside it. The router's antenna check then found
no violation (ANT-0002: 0 net violations). The ECO stage,
the fillers, GDS, views and the whole signoff run of the tile had not run
when the session stopped, so there is no routed timing yet.

tile-6, finish (session of 2026-12-24, third stop)
==================================================

The routed database of tile-6 (5_2_route.odb, written before the stop) was
taken through the ECO stage, fillers, the final report and GDS. The ECO
stage first stopped on a renamed command of this sta::

    Error: fillcell.tcl, 16 invalid command name "sta::corners"

It now reads the extracted parasitics for each scene. Its timing of the
routed tile, with the extracted wires at both corners::

    eco: before, setup WNS 3.6 ps, hold WNS 3.0 ps
    eco: nothing to repair

The views were then written from 6_final, one corner to a session, and print
the tile's insertion delay (mean clock arrival at its registers), which the
top's register branch now takes in TILE_CLOCK_LATENCY::

    views: slow insertion delay, mean arrival at the registers 269.5 ps
    views: fast insertion delay, mean arrival at the registers 167.3 ps
    views: typical insertion delay, mean arrival at the registers 204.3 ps

signoff-tile-1
==============

``signoff run signoff/port_tile.toml`` on that layout (signoff 1.6d,
SIGNOFF FAIL, 27 minutes). Its figures: setup slack +3.591 ps and hold
slack +3.041 ps over 41,326 timed endpoints, cell area 7,180.7 um2 in a die
of 13,256 um2, 464,040 um of wire. What it found:

- routing: 13,687 minimum-area markers on M2, 1,033 on M3, 1,100 on M4, and
  6,123 corner-spacing markers, with the note "no wire has a patch:
  extract_parasitics drops them, so write the database and the DEF before
  it". The ECO stage had extracted in the session that then wrote the
  database. It now extracts a written copy in a session of its own
  (flow/common/eco.tcl). The DRC deck's 9,840 V1.M2.EN.2 enclosure markers
  and the corner-spacing markers of M2 and M3 stand at the same places.
- electrical: 10 pins over Liberty's slew limit at SS, worst
  u_fold_queue.g_entry[15].u_gate.u_icg/ENA at 343.1 ps against 320 ps, and
  7 at FF (worst 323.4 ps). The ECO stage now repairs slew and capacitance
  on the extracted wires (repair_design, 10% margin).
- lvs and drc, gds/wires: 15 wire ends on M2 of the database are missing
  from the GDS, each beside a scan flop's SI pin, for example at 9.114,
  1.773 um. There the router wrote a segment of 3 nm with no extension
  after a full segment, ``( 9120 * ) ( 9117 * 0 )``, and the GDS writer
  gave the whole path no extension at that end, so 6 nm of the database's
  wire (x 9.111 to 9.117 um) are not drawn. Not fixed.
- structure: 14 unread inputs, the reserved header bits [287:274] of the
  child flit, now listed under [[allow]] in signoff/port_tile.toml.
- bench, coverage, mutants, power, ir and gatesim did not build: the tile's
  sign-off bench is the node's bench, and lacked the two SRAM models, which
  designs/port_tile.json now lists.
- slack, corners, clocks, equiv, rtl, crossings, placement, macros, grid,
  antenna and parasitics passed and failed only on their stale pending rows.

signoff-tile-2
==============

The same route taken again through the ECO stage, which now extracts in a
session of its own, with the slew left for later (ECO_REPAIR_ELECTRICAL =
0), fillers, GDS and views (insertion delay unchanged, 269.5, 167.3 and
204.3 ps), then ``signoff run signoff/port_tile.toml --record`` (44
minutes). Every check passed except on the pending list's stale rows and the
slew: setup +3.591 ps and hold +3.041 ps, router markers 0, the DRC deck's
judged rules clean, GDS traced to every pin (the 15 missing wire ends of
signoff-tile-1 are gone with the patches), bench, coverage and mutants
passing on the tile's RTL, gate-level runs passing, power 6.01 mW at TT
(1.33 mW of it clock), static drop 0.15% (1.03 mV). The stale pending rows
are removed, so the next run of this layout is SIGNOFF OPEN on the slew
alone. The tile's mutant run left one survivor: '~rst_n' stuck at 1 in the
enable of u_ingress.u_request_gate (rtl/tile_ingress.v line 256), which
only keeps that clock gate open.

tile-7 and tile-8
=================

The ECO stage with slew repair (34 nets, 49 buffers, 80 nets rerouted)
re-routes the whole tile. tile-7 was stopped after the router's first pass
(24 minutes, 1,199 violations) to leave the machine to the top. tile-8 gave
it the whole route on 7 threads; it stopped after 64 minutes, in the second
pass, at 20 GB::

    [ERROR DRT-1231] Pin u_fold_queue.read_ptr\[19\]$_SDFF_PN0_/SI does not have access point

That net was not among the 80 rerouted. The results of signoff-tile-2 were
left as they were; ECO_REPAIR_ELECTRICAL is 0 again until the ECO stage also
clears the wires of such nets and the machine has the time.

signoff-tile-3
==============

``signoff run signoff/port_tile.toml --record`` again on the layout of
signoff-tile-2, with the stale pending rows removed (commit b0bab3c)::

    SIGNOFF OPEN port_tile (not signed off): 25 passed; open: electrical;
    not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The only open item is the slew of 10 pins at SS and 7 at FF, in both modes.

tile-9
======

The ECO stage on tile-6's routed database (commit 9bb9ae8) first gives the
driver of every net whose slew comes within 20 ps of Liberty's 320 ps its
SLVT flavour: the three flavours of an ASAP7 cell have the same outline,
pins and obstructions in their LEFs (only the implant layer differs), so
the swap needs no placement and no wire. Every driver of a slew miss of
signoff-tile-3 was one cell driving one long net, for example the NOR2x1
(R) of u_fold_queue.g_entry[15].u_gate.en, 20.7 fF of wire from (58, 148)
to its clock gate at (31, 75) um. The stage's own extraction counted 16
misses (sign-off: 17)::

    eco: before, 16 slew or capacitance violations
    eco: after 21 swaps to SLVT, 1 slew or capacitance violations, setup WNS 3.6 ps, hold WNS 3.0 ps

Fillers, final report, GDS and the three views followed (insertion delay
unchanged: 269.5, 167.3 and 204.3 ps). On the final layout one pin is left
over at FF and none at SS (own sta probe on 6_final.spef): _61134_/B2 at
320.47 ps, on a net of 27 OAI22x1 (R) loads from one BUFx6f whose own
output slew is 12 ps. That slew is the wire's, and no flavour mends it
(RVT already has the smallest input capacitance).

tile-10
=======

The same stage with repair_design on the nets still over (margin 0): one
buffer in one net, and the nets of the five cells beside it, 11 nets in
all, routed again. The router's passes still cover the whole tile (about
25 minutes each on 4 threads beside the top's runs), and in its third pass,
1 h 38 min in, it stopped on the same untouched pin as tile-8::

    [ERROR DRT-1231] Pin u_fold_queue.read_ptr\[19\]$_SDFF_PN0_/SI does not have access point

Nothing was written; the tile's results stayed those of tile-9. The next
run (tile-11, in a flow variant of its own) also routes that cell's nets
again (ECO_REROUTE_INSTS).

signoff-tile-4
==============

``signoff run signoff/port_tile.toml --record`` on tile-9's layout (commit
d1bfff2; a first start was ended by a restart of the session's shell and
run again)::

    SIGNOFF OPEN port_tile (not signed off): 25 passed; open: electrical;
    not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Open: one pin over Liberty's 320 ps at FF in func and shift (_61134_/B2,
320.5 ps); the 21 swaps to SLVT changed no other figure of signoff-tile-3:
setup +3.591 ps (func, SS), hold +3.041 ps (FF), router markers 0, the DRC
deck's judged rules clean (36 of 144 windows sampled), LVS traced, power
6.006 mW at TT (1.325 mW clock), static drop 0.148% (1.03 mV), cell area
7,180.7 um2. The mutants' survivor is the same (rtl/tile_ingress.v line 256).

tile-11
=======

The ECO stage of tile-10 with the nets of u_fold_queue.read_ptr[19]$_SDFF_PN0_
routed again too (ECO_REROUTE_INSTS), in the flow variant eco from a copy
of the base route, on 4 threads beside the top's sign-off run. The router
passed the pin access that had stopped tile-8 and tile-10 and finished in
1 h 25 min (18.7 GB peak)::

    eco: after 21 swaps to SLVT, 1 slew or capacitance violations, setup WNS 3.6 ps, hold WNS 3.0 ps
    eco: 1 new or changed cells, 5 cells beside or among them
    eco: 15 nets rerouted
    eco: after, setup WNS 3.0 ps, hold WNS 3.2 ps
    eco: after, 0 slew or capacitance violations
    [INFO DRT-0199]   Number of violations = 0.

The views were written one corner to a session, as before; the tile's own
insertion delay is 270.2 ps at SS, 167.8 ps at FF and 204.9 ps at TT
(tile-9: 269.5, 167.3 and 204.3).

signoff-tile-5
==============

``signoff run signoff/port_tile.toml -D variant=eco --record`` on tile-11's
layout (commit 92983df). A first start at c921f4d was stopped after
12 minutes: its electrical check failed only because the pending row of
the tile's last slew pin matched nothing any more, and the row was
removed. The run::

    SIGNOFF PASS port_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Figures (runs/signoff.csv): setup +3.029 ps and hold +3.199 ps at the
worst of SS and FF in func and shift, no slew, capacitance or fanout miss,
router markers 0, the DRC deck's judged rules clean, LVS traced, power
6.007 mW at TT, static drop 0.148% (1.03 mV), cell area 7,181.0 um2, mutants
100% (control 95%, the same survivor at rtl/tile_ingress.v line 256), line
coverage 100%. The run took 49 minutes beside the top's
sign-off run.

The top's layout of this session (node-13e) holds tile-9, whose layout
differs from tile-11 in one buffer and 15 rerouted nets.

signoff-tile-6
==============

The top's check 'levels' (signoff-node19w) failed because signoff-tile-5's
PASS predated the RTL changes of the top (rtl-5 to rtl-9 touch only the
top's modules, but the tile's run covers the whole RTL). The tile's layout
(tile-11) was signed off again with the current RTL:
``signoff run signoff/port_tile.toml -D variant=eco --out
build/signoff_tile6 --record``. SIGNOFF PASS, 26 checks passed, setup
+3.0 ps and hold +3.2 ps, power 6.007 mW. runs/signoff.csv took its
figures; the bench figures changed with rtl-5 (latency 27 cycles, the
short-credit run 304 reductions per 1,000 cycles).


tile-12
=======

Why: timed at the top with the corrected views, child_flit_valid missed
setup at SS (-22.7 ps into tile 8) and hold at FF (-5.9 ps) together on
node-24n (signoff-node24n), while the tile read +60.1 ps and +40.9 ps
against its own budgets (signoff-tile-6): the top's clock paths are long
and derated on their whole length, so the top takes about 83 ps of each
child input's setup window and 13 to 51 ps of its hold window (the
Specification, section Port Tile Budgets). The child inputs' budgets grow
to 480 ps (maximum) and, for child_flit_valid, -75 ps (minimum), and a
scratch session on signoff-tile-6's extraction found why valid's window is
short in the tile: the tree stage's hold buffer (hold11191, BUFx2 RVT,
67 ps at SS) stood between the port and the input buffer, ahead of the
fan-out to the ingress clock-gate enables, which need no hold delay (their
gates sit early in the tree on purpose).

``make refinish-port_tile TILE_REFINISH_FROM=base TILE_REFINISH_VARIANT=tile12
FLOW_CORES=4`` (commit 398df39): tile-11's route, the ECO stage with the
constraints read again (ECO_READ_FLOW_SDC) and the tile's own edit
(flow/port_tile/eco_valid.tcl: the trunk's hold buffer out, a tapped chain
of RVT buffers for the loads that then miss hold), then fillers, final
report, GDS and the three views (2 h 01 min for the ECO stage on 4 threads
beside the top's router, 19.4 GB peak)::

    eco: constraints read again from constraints/port_tile_func.sdc
    eco: before, setup WNS -35.9 ps, hold WNS -13.9 ps
    eco_valid: hold buffers taken out of child_flit_valid's trunk: hold11191
    eco_valid: 6 buffers in the chain for child_flit_valid's loads
    eco_valid: u_ingress.header_valid$_SDFF_PN0_/D setup slack 51.3 ps
    eco_valid: u_ingress.g_entry[1].u_gate.u_icg/ENA setup slack 57.0 ps
    eco_valid: u_ingress.u_header_gate.u_icg/ENA hold slack 5.5 ps
    eco: after the level's own edits, setup WNS 3.6 ps, hold WNS 3.0 ps
    eco: 7 new or changed cells, 33 cells beside or among them
    eco: 65 nets rerouted
    [INFO DRT-0199]   Number of violations = 0.
    eco: after, setup WNS 3.0 ps, hold WNS 3.2 ps

The chain's taps: the write gate's enable leaves after two buffers, the
header gate's after three, u_ingress.header_valid after six; the entry
gates' enables stay on the input buffer's net. A first start (same
commit's parent) had left the delay to the stage's hold repair, which
estimated the new nets by wire-load models (EST-0027), added nothing and
left -13.5 ps on u_ingress.header_valid; it was stopped before its route.

The abstract LEF is byte for byte that of tile-11, so a top routed with
tile-11 holds tile-12 unchanged. The views' arcs of child_flit_valid
(rise and fall), tile-11 against tile-12: setup at SS 101.8 and 88.5 ps
against 45.3 and 63.3 ps; hold at FF 88.3 and 97.1 ps against 55.0 and
51.4 ps. The tile's insertion delay is unchanged (270.2 ps at SS, 167.8 ps
at FF, 204.9 ps at TT).

signoff-tile-7
==============

``signoff run signoff/port_tile.toml -D variant=tile12 --out
build/signoff_tile7 --record`` on tile-12's layout (commit dbab763, 4
cores beside the top's router, 2 h 14 min)::

    SIGNOFF PASS port_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Figures (runs/signoff.csv): setup +3.029 ps and hold +3.199 ps at the
worst of SS and FF in func and shift, against the new child input budgets
(480 ps; -75 ps for child_flit_valid); cell area 7,181.4 um2; power
6.007 mW at TT; static drop 0.148% (1.03 mV); router markers 0; the DRC
deck's judged rules, LVS, the gate-level runs and the mutants pass.

tile-13
=======

``make refinish-port_tile TILE_REFINISH_FROM=base TILE_REFINISH_VARIANT=tile13``
(4 threads beside the top's router, commit 690f6d6) on tile-11's route,
with the minimum input delay of child_flit_data at -75 ps like that of
child_flit_valid, so that the tile would hold the data inputs' hold delay
that node-27's top missed on 1,811 inputs (-19.3 ps at worst,
signoff-node27s7); the top's ECO stage changes threshold voltages only.
From the stage's log::

    eco: before, setup WNS -35.9 ps, hold WNS -45.1 ps
    eco: after the level's own edits, setup WNS 3.6 ps, hold WNS -45.1 ps
    [INFO RSZ-0046] Found 549 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 250 hold buffers.
    eco: 257 new or changed cells, 756 cells beside or among them
    eco: 1370 nets rerouted
    [INFO DRT-0199]   Number of violations = 9244.      (pass 0; tile-12: 804)
    [INFO DRT-0199]   Number of violations = 3634.      (pass 1; tile-12: 383)
    [ERROR DRT-1231] Pin u_fold_queue.g_entry\[14\].entry\[127\]$_DFF_P_/SI does not have access point

The 250 buffers went in by the child pins, where the ingress registers
sit (1,904 um of displacement in legalization, 13.3 um at most), and the
route there did not converge: the run stopped in pass 2 after 2 h 4 min
(19.8 GB peak) on a pin of a net that it had not touched. The hold repair
had not met every endpoint either (RSZ-0064). The budget went back to
-20 ps in the next commit, so the signed-off tile (tile-12) and the
committed constraints agree. Hold delay on the data inputs inside the tile
has to come in before the route: at the tree stage, whose hold repair is
placed and routed with the rest, or by clocking the ingress registers
earlier still (CLOCK_EARLY_GATES puts their gates about 45 ps before the
mean today), which child_flit_valid's clock-gate enables limit, since
they have 45.3 ps of setup at SS in the tile's views. Either is a new tile
route from the tree stage, not started in the session.

tile-14
=======

The tile from a clean build on this session's machine, whose build folder
started empty: ``make views-port_tile`` (worktree of 9d40c26, whose tile
flow and constraints differ from 1fa60ed's only in the session that
writes the views and in the ECO stage's split below) with FLOW_CORES=8
through detailed placement, then, from the tree stage on, the same target
again with FLOW_CORES=11 (the run was stopped between the two stages for
that). Whether the tree stage and the router give the same result on 8
threads, as make signoff's default would run them, was not checked.
It is the first tile routed from its own tree stage under the committed
child budgets (480 ps; -75 ps for child_flit_valid, -20 ps for the data).

- synthesis: 39,036 cells (tile-2: 39,036); placement 4 min of global
  placement; the tree stage 2 min: balance_gates put 3 buffers in and
  left the ingress gates 33.6 and 34.1 ps early, and hold repair found
  857 endpoints and inserted 88 buffers (tile-6: 1,609), setup +5.7 ps
  and hold +6.0 ps on its estimate.
- global route: no overflow, M2 to M5 at 53.7% of their resources,
  536,537 um of wire (5 min).
- detailed route: 21,743, 3,766, 3,125, 187, 7, 5, 5 and 0 violations
  after passes 0 to 7, 54 min 40 s on 11 threads, 20.6 GB peak; no antenna
  violation.
- the ECO stage (35 min)::

    eco: before, setup WNS -6.4 ps, hold WNS 1.6 ps
    eco: before, 27 slew or capacitance violations
    eco: after 3 swaps to SLVT, 20 slew or capacitance violations, setup WNS -6.4 ps, hold WNS 1.6 ps
    eco_valid: 0 buffers in the chain for child_flit_valid's loads
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: 49 nets rerouted
    [INFO DRT-0199]   Number of violations = 0.       (after 750, 351, 342, 25)
    eco: after, setup WNS 0.9 ps, hold WNS 3.6 ps
    eco: after, 20 slew or capacitance violations

- views: insertion delay 251.8 ps at SS (tile-11: 270.2).

A scratch session on the final database and its extraction found 18 pins
over Liberty's 320 ps, from _60534_/A1 at 380.2 ps to _62254_/B2 at
334.8 ps, and setup +0.85 ps and hold +1.70 ps with the one extraction for
both corners. repair_design had estimated the wires again (1 violation
found), so the ECO stage now splits the nets over ECO_SPLIT_SLEW (300 ps
for the tile) on the extracted wires first (tile-15). tile-14 was not
signed off.

tile-15
=======

The ECO stage of 1fa60ed (ECO_SPLIT_SLEW = 300) again in the base variant
on tile-14's routed database, then the final report and GDS (worktree of
1fa60ed, ORFS do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds,
12 threads, 50 min for the ECO stage, 23.2 GB peak). A clean build at
1fa60ed runs the same stage on the same route, so tile-15 is the tile that
`make views-port_tile` builds there::

    eco: after 3 swaps to SLVT, 20 slew or capacitance violations, setup WNS -6.4 ps, hold WNS 1.6 ps
    eco: 2 nets with a load over 300 ps on the extracted wires
    split: net net8495 (37 loads): 19 far loads behind BUFx10_ASAP7_75t_SL at (12.4, 48.9) um, net slew_split_net_eco111140
    split: net net9328 (63 loads): 32 far loads behind BUFx5_ASAP7_75t_SL at (49.7, 108.8) um, net slew_split_net_eco211141
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: 5 new or changed cells, 26 cells beside or among them
    eco: 82 nets rerouted
    [INFO DRT-0199]   Number of violations = 0.       (after 1,229, 390, 366, 43, 21, 21)
    eco: after, setup WNS 0.8 ps, hold WNS 3.6 ps
    eco: after, 0 slew or capacitance violations

The views were then written with 1fa60ed's flow/common/write_abstract.tcl,
one corner to a session, with the insertion delay files that the top's tree
reads.

signoff-tile-8
==============

``signoff run signoff/port_tile.toml --out build/signoff_tile8 --record``
on tile-15 in the base variant, with the RTL of rtl-10 and rtl-11 and the
shift constraints that time scan_en (worktree of 1fa60ed, 7 cores beside
the top's placement, 24 minutes)::

    SIGNOFF PASS port_tile: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record

Figures (runs/signoff.csv): setup +0.849 ps at SS in func (the worst),
+187 ps at FF; in shift mode, with scan_en free, +4,017.5 ps at SS; hold
+3.553 ps at FF in both modes; 51,093 timed endpoints (tile-12: 41,326,
with scan_en held); no slew, capacitance or fanout miss; router markers 0,
the DRC deck's judged rules clean, LVS traced; power 5.946 mW at TT
(1.308 mW of it clock); static drop 0.164% (1.15 mV); cell area
7,172.4 um2; clock latency 275.1 ps and port register skew 27.4 ps;
mutants 100% (control 95%, the survivor at rtl/tile_ingress.v line 256 as
before); lines and branches covered 100%. The lock was not compared: the
worktree has no lock beside it. The setup margin at SS is 0.85 ps.

tile-16
=======

The tile from a clean build on a new machine, whose /var/cache started
empty: ``make place-port_tile FLOW_CORES=8``, then ``make views-port_tile
FLOW_CORES=11`` (worktree of 466579a, the tile steps of make signoff with
tile-14's thread counts). Its figures so far equal tile-14's: 39,036
synthesized cells; at the tree stage the same gate balancing (3 buffers,
the ingress gates left 33.6 and 34.1 ps early), 857 hold endpoints and 88
buffers, setup +5.7 ps and hold +6.0 ps on the estimate; global route
536,537 um with no overflow; router violations 21,743, 3,766, 3,125, 187,
7, 5, 5 and 0 after passes 0 to 7 (46 min 48 s on 11 threads, 20.9 GB
peak). With the same thread counts the tile's flow repeats itself through
the route.

tile-16t8: tile-16's placed database, the tree stage and the global route
again with FLOW_CORES=8 (variant thr8, ORFS do-cts do-5_1_grt, 3 cores):
4_cts.odb and 5_1_grt.odb are byte for byte those of tile-16 on 11
threads (sha1sum), as 3_place.odb is. Whether the router on 8 threads
gives tile-16's route was not run.

tile-17x (probe)
================

Whether the child data inputs' hold delay fits in the tile, as the top's
hold misses at those inputs ask (node-29: -34.1 ps at FF on 2,382 inputs;
node-32: -60.6 ps on the global route's estimate after 16,891 hold
buffers): the minimum input delay of child_flit_data set to -75 ps like
child_flit_valid's, uncommitted, in a worktree of 466579a, flow variant
hold75, ``make grt-port_tile FLOW_CORES=3`` from synthesis.

- placement and gate balancing equal tile-16's; at the tree stage hold
  repair found 857 endpoints under the margin, as at -20 ps, inserted 718
  buffers (88 at -20 ps) and met the 6 ps margin, setup +5.7 ps and hold
  +6.0 ps on the estimate.
- the global route failed (GRT-0116) after 117 extra iterations in four
  rounds, between which it took the non-default rule off three ingress
  clock nets: total overflow
  5,893 (M2 1,317, M3 2,189 at 72.5% of its resources, M4 1,494, M5 893),
  575,651 um of wire against 536,537.

The tile's edge at the child pins cannot take the data inputs' hold delay
as buffers at -75 ps; the constraints stay at -20 ps, and the hold delay
stays the top's. Not tried: a smaller share (between -20 and -75 ps), the
platform's delay cells (barred by the flow's list of cells not to use), or
moving the child pins' registers away from the edge.

tile-17y (probe)
================

The same question at -45 ps for child_flit_data (uncommitted, worktree of
466579a, flow variant hold45): tile-16's placed database with the placed
constraints edited to -45 ps, then the tree stage and the global route
(ORFS do-cts do-5_1_grt, NUM_CORES=3).

- at the tree stage hold repair found the same 857 endpoints under the
  margin and inserted 95 buffers (88 at -20 ps, 718 at -75 ps), setup
  +5.7 ps and hold +6.0 ps on the estimate: the data paths inside the tile
  already hold about 25 ps more than the -20 ps budget, which the tile's
  views give the top through the hold arcs.
- the global route failed (GRT-0116) after 30 extra iterations with an
  overflow of 802 (M2 143, M3 210 at 70.3%, M4 242, M5 207) and 556,249 um
  of wire; tile-16's route needed 5 extra iterations to reach no overflow
  (M3 at 67.8%).

Seven more buffers, or a different order of repair, were enough to tip the
global route: the tile's global route has little slack in M3. A share of
the hold delay between -45 and -75 ps would need a larger tile or a
routing change there; neither was tried.

signoff-tile-9
==============

``signoff run signoff/port_tile.toml -j 3 --out build/signoff_tile9
--record`` on tile-16 in the base variant (worktree of 466579a, 3 cores
beside the top's synthesis, placement and tree stage, 44 minutes)::

    SIGNOFF PASS port_tile: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record

The 28 recorded figures are those of signoff-tile-8 to the last digit
(runs/signoff.csv did not change): setup +0.849 ps at SS, hold +3.553 ps
at FF, 51,093 timed endpoints, power 5.946 mW, cell area 7,172.4 um2, wire
452,230 um. The lock was not compared: the worktree has no lock beside it.
