=========================
Loudi-CTN: Node Placement
=========================

node-1
======

The top (commit 43f10fb) was synthesized with the tile-1 views (LEF and one
Liberty per corner from the placed tile) and the SRAM views: 48,112 cells, of
which 16 tiles and 11 SRAMs, so 48,085 cells of its own. It was floorplanned
as a strip of 1,569.7 by 156.6 um with the tiles in their four orientations
and channels of 6.264 um, the nine 1R1W SRAMs upright in mirrored pairs in the
southern half of the top logic region, and placed. The placed report
(flow/common/report_place.tcl, SS alone, ideal clocks)::

    cells          66961 (scan flops 5374, clock gates 119)
    cell area      7770 um2
    macro area     209110 um2
    worst slack max -728.8
    tns max -367454.9

The worst path runs from the arrival SRAM's read data (240 ps clock to
output) through the decision whether the stored partial is used, the operand
select and the 64-bit add of combine stage B::

    u_arrival.u_arrival.u_macro/rdata_out[19] (fakeregfile_64x64)  239.8
    ... 30 cells ...
    u_combine.gen_lane[7].u_lane.b_data[57]/D                     1573.7
    slack (VIOLATED)                                               -728.8

Diagnosis: stage B starts from the SRAM outputs and decides from them before
its add, so the SRAM's access time, the control decision and the add lie in
one cycle. The fix, not landed in this run, is to read the SRAMs one cycle
earlier from a group delay line kept in the top, register the read data, and
precompute the controls, which keeps the reduction at cycle 26. The global
route of this database was started by the report script and had not ended its
overflow iterations when the database was replaced by a later run, so its
overflow is not recorded. The top's placed picture was not kept for the same
reason.

node-2
======

A second placement of the top on the RTL of 08:15, with the chain-end check
fixed to see through the reset gate in front of a synchronizer's first stage
(node-1's floorplan check had failed on chain 4 for that reason), gave a
placed WNS of -907.4 ps and TNS of -409 ns with the same stage-B path, and a
global route overflow of 1,393 after 10 iterations. The overflow lies over
tile 8 (x 850 to 900 um) in the bands of the M8 straps, where the M5-to-M8 via
stacks leave M6 pads that block horizontal tracks. Limiting those via arrays or
narrowing the M8 straps is the next fix; neither was tried. In shift mode,
with scan_en held at 1, OpenSTA passes no edge through the clock gates and
leaves 7,421 tile and 2,924 top endpoints untimed in the flow's own check;
signoff times them itself.

node-3
======

The top with the stage-B fix (commit 55b2d2f) was synthesized on the tile-3
views (47,041 cells of its own) and placed with the M5-to-M8 via stacks of
the strip and tile grids cut to two cuts in height (flow/ctn_node/pdn.tcl).
The placed report::

    cells          61551 (scan flops 6128, clock gates 136)
    cell area      7402 um2
    worst slack max -214.5
    tns max -23425.1
    M6  2670016  355322  13.31%  1 / 0 / 10
    Total wirelength: 1036386 um

The overflow over tile 8 fell from 1,393 to 10, so the M6 pads of the tall
via stacks had been its cause. Stage B now starts from registers (a_data and
the P register), and its worst endpoint
(u_combine.gen_lane[7].u_lane.b_data[55]) is at -213.8 ps. Its 1,056 ps
hold the 64-bit add, the XOR of the sum bit and the select, with long wires
between them (a_data drives 11 fF, the adder's first cells 14 fF each, 72
to 116 ps a cell). The worst path
runs from a request capture register (u_request.capture_group[3]),
which the placer had pulled half way to its tile, through seven BUFx6f
repeaters over about 500 um back to the ready flags in the top logic::

    u_request.capture_group[3]$_DFF_P_/QN                           58.3
    place28000 ... place27994 (7 x BUFx6f_ASAP7_75t_L)             594.4
    u_sweep.ready_q[28]$_SDFF_PN0_/D                              1067.1
    slack (VIOLATED)                                              -214.5

Fix for the next run: every cell of the synthesized netlist is fenced into
the top logic region (an inclusive region made in flow/ctn_node/macros.tcl),
while port and repair buffers stay free. The flow's metrics report after
resizing was cut off after 16 minutes and the stage rerun with
SKIP_REPORT_METRICS = 1.

node-4 and node-5
=================

Two runs fenced every cell of the synthesized netlist into the top logic
region (an inclusive region of 16,744 um2, 41% filled). Neither placed:

- node-4, at the flow's density (0.42 in the region): the region's overflow
  stopped at 0.25 and detailed placement failed (DPL-0017 on
  u_combine.gen_lane[1].u_lane.b_data[28]).
- node-5, at a density of 0.60: the region converged (overflow 0.108 at
  iteration 360), but the cells outside it (the 9,366 port buffers in the
  2 um margins) stayed at an overflow of 0.55, and in the second
  timing-driven pass the wirelength grew from 8.0e5 to 1.8e7 um. The run
  was stopped.

A count on the node-3 database showed what had left the region: apart from
port and repair buffers, 788 flops (u_combine 228, u_request 222, u_apb 92,
u_release 85, u_arrival 83, u_parent_link 56, u_sweep 18, u_reset 4) and
about 40 other cells. The next run places freely and then moves those cells
just inside the region (flow/ctn_node/gather.tcl) before resizing and
legalization.

node-6
======

Placed freely, then every netlist cell outside the top logic (7,619 cells
at that point) was moved just inside the region's edge at its own height
before resizing and legalization. The placed WNS fell to -908.5 ps (TNS
-84.9 ns): the moved cells stood in clumps at the region's edges, away from
the logic they feed, and combine lane 5 (b_data[56], 1,753 ps) and the
request capture registers (capture_blocked[2], -789.6 ps) got the worst of
it. The next run moves only the registers that stand more than 20 um
outside the region, each to the centre of the cells it drives.

node-7
======

With only the far registers moved (22 of them, each beside the cells it
drives), the placed WNS was -208.9 ps and the TNS -14.9 ns. The request
capture paths no longer limited. The worst path was combine stage B of
lane 0 (b_data[51], 1,051.5 ps), whose 64-bit add had been mapped as a row
of carry-save cells over a ripple of seven MAJx2 cells::

    u_combine.gen_lane[0].u_lane.a_data[47]$_DFF_P_/QN        57.1
    _50170_ ... _50176_ (7 x MAJx2)                          477.9
    u_combine.gen_lane[0].u_lane.b_data[51]$_DFF_P_/D       1051.5

The three-term sum A + P + carry in the RTL became a multi-operand add in
synthesis. Written as one two-operand add with the carry-in as a bit below
both operands, it maps to the flow's prefix tree (rtl/ctn_combine_lane.v,
stages A and B). The bench passed on the change, as did the mutants and
coverage (run rtl-4).

node-8
======

On that netlist the placement without pins (3_1) held an overflow of 0.81
for 2,500 iterations while its wirelength grew from 5.3e5 to 3.7e7 um. The
run was stopped, and PLACE_DENSITY_LB_ADDON was raised from 0.20 to 0.22.

node-9
======

The placed top::

    cells          61414 (scan flops 6128, clock gates 136)
    cell area      7405 um2
    worst slack max -176.5
    tns max -6373.8

The add no longer limits. The worst path (lane 5, b_data[42], 1,019.4 ps)
runs from the P register through the 63-bit less-than comparator of MIN and
MAX, mapped as chains of OR gates, and the select that it drives across 64
bits (fanout 11 after buffering). The comparator is now the carry-out of a
two-operand add of A and the inverted P, which maps to a prefix tree
(bench passing, lint clean); its placed result is the next run.

node-10
=======

With the comparator as the carry-out of A + ~P + 1 (commit 93d3904) the
placed WNS was -183.7 ps and the TNS -9.3 ns, slightly worse than node-9.
The worst path (lane 5, b_data[10], 1,034.2 ps) again starts with a ripple
of five MAJx2 cells at the low bits of the comparison, followed by the
prefix logic, the select and long wires (19 fF on two BUFx6f). Synthesis
maps with ABC against the whole 909 ps period and no wire delay, and a
ripple meets that in its model. The next run synthesizes the top against
700 ps.

The placed node of node-10 is drawn in runs/pictures/ctn_node_placed.png
(scripts/layout_boxes.tcl and scripts/layout_picture.py): the top's logic
fills the region between tiles 7 and 8, the SRAM pairs stand in its
southern half, and the repeaters of the strip buses stand in the channels.

node-11
=======

A rerun meant to synthesize the top against 700 ps (ABC_CLOCK_PERIOD_IN_PS
on the command line) did not take effect: the flow passes ABC the period
of the SDC (-D 909), so the run repeated node-10 exactly (-183.7 ps, TNS
-9,313.3 ps), which shows that the top's flow repeats. A tighter mapping
target needs its own synthesis setting and was not tried.
