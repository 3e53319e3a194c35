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
