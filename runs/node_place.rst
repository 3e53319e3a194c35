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
