========================
Loudi-CTN: Table of Runs
========================

Each run that decided something is listed in the following table. Timing is
setup at SS (0.63 V, 100 C) with the slow corner alone loaded, 27 ps of
uncertainty, scan flops and clock gates in, and parasitics estimated from
placement with ideal clocks (flow/common/report_place.tcl), unless the row
says otherwise. Hold is not judged before the clock tree, overflow is that
of a global route, and the DRC column counts the router's markers of the
whole sign-off run where one ran. Areas are standard-cell areas without
macros. runs/signoff.csv holds the figures of the last whole sign-off run of
each level, as written by 'signoff run --record'.

.. list-table::
   :header-rows: 1
   :widths: 13 15 14 9 9 8 9 9 8 8

   * - Run
     - Design (commit)
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - tile-1
     - port_tile, depths 4/20 (edf1daf)
     - detailed placement
     - +81.3
     - 0
     - not run
     - 0
     - not routed
     - 40,244
     - 6,543
   * - tile-2
     - port_tile, depths 2/23 (49a207c)
     - detailed placement
     - +71.7
     - 0
     - not run
     - 0
     - not routed
     - 40,440
     - 6,649
   * - tile-3
     - port_tile, depths 2/23, 87.048 um wide, child 384 ps
     - detailed placement
     - +33.3
     - 0
     - not run
     - 0
     - not routed
     - 40,386
     - 6,644
   * - node-10
     - ctn_node, comparator as an add (93d3904)
     - detailed placement
     - -183.7
     - -9,313
     - not run
     - not read
     - not routed
     - 60,712
     - 7,336
   * - node-9
     - ctn_node, two-operand lane adders, far registers moved
     - detailed placement
     - -176.5
     - -6,374
     - not run
     - not read
     - not routed
     - 61,414
     - 7,405
   * - node-7
     - ctn_node, far registers moved beside their loads
     - detailed placement
     - -208.9
     - -14,908
     - not run
     - not read
     - not routed
     - not read
     - not read
   * - node-6
     - ctn_node, every outside cell moved to the region's edge
     - detailed placement
     - -908.5
     - -84,895
     - not run
     - not read
     - not routed
     - 61,618
     - 7,445
   * - node-4, node-5
     - ctn_node, netlist fenced in the top logic
     - global placement (stalled)
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
   * - tile-6 final, signoff-tile-2 and -3
     - port_tile, tile-6's route, ECO extracting in its own session
       (2dc29eb; run again at b0bab3c)
     - GDS; whole sign-off runs: SIGNOFF FAIL on stale pending rows, then
       SIGNOFF OPEN, only the slew of 10 pins (SS) open
     - +3.6 extracted, sign-off
     - 0
     - +3.0 sign-off
     - 0
     - 0 (router and deck)
     - 44,637 logic cells (final)
     - 7,180.7
   * - tile-6 final, signoff-tile-1
     - port_tile, tile-6's route, ECO extracting in the writing session
     - GDS; whole sign-off run: SIGNOFF FAIL
     - +3.6
     - 0
     - +3.0
     - 0
     - 21,957 router markers (patches lost)
     - 44,637 logic cells (final)
     - 7,180.7
   * - signoff-node24w
     - node-24 (00f32dd; run in a worktree of that commit, -D
       variant=node24 -D synth_variant=node24 --record)
     - whole sign-off run: SIGNOFF OPEN (everything that fails is on the
       pending list), 22 passed; open routing, ir, drc, lvs, slack, clocks
       (port register skew: 2 of 845, 47.1 ps), electrical
     - -1.03 (func SS)
     - -9.0
     - -1.1 at SS, -16.0 at TT, -22.15 at FF (336 endpoints)
     - 0
     - 19 of 22 DRC rules fail; 1,309 LVS shorts
     - 50,772 synthesized
     - 8,946.1 (sign-off)
   * - node-24, signoff-node24p
     - ctn_node, rtl-9, node-22's placed database with the tree stage of
       269032c (one SRAM feed twin for each SRAM clock buffer), variant
       node24
     - GDS after one router pass and the ECO stage; partial sign-off run
       (macros, grid, parasitics, corners, slack, electrical, power, ir)
     - -41.6 after the tree; +0.1 in the ECO stage; -1.0 sign-off (func SS)
     - -242.5 after the tree; -9.0 sign-off
     - sign-off: -1.1 at SS, -16.0 at TT, -22.2 at FF (336 endpoints)
     - 0
     - 25,943 (router, one pass)
     - as node-22 placed
     - as node-22 placed
   * - node-23, signoff-node23p
     - ctn_node, rtl-9, node-22's placed database with the tree stage of
       a75aea9 (SRAM feed twin, early capture gate, SDFHx4 flops, slew
       margins), variant node23
     - GDS after one router pass and the ECO stage; partial sign-off run
       (macros, grid, parasitics, corners, slack, electrical, power, ir)
     - +5.1 after the tree's setup repair, -40.9 after hold repair; -46.6
       sign-off (func SS)
     - -338.7 after the tree; -1,161 sign-off
     - sign-off: -5.8 at SS, -18.7 at TT, -42.8 at FF (1,382 endpoints)
     - 0
     - 26,345 (router, one pass)
     - as node-22 placed
     - as node-22 placed
   * - signoff-node22w
     - node-22 (3168b90; run in a worktree of that commit, -D
       variant=node22 -D synth_variant=node22 --record)
     - whole sign-off run: SIGNOFF FAIL, 22 passed; failed record (its
       pending row had nothing left to fail); open routing, ir, drc, lvs,
       slack, clocks, electrical
     - -92.2 (func SS)
     - -9,058
     - -2.7 at SS, -15.6 at TT, -36.1 at FF (1,710 endpoints)
     - 0
     - 23 of 26 DRC rules fail; 1,446 LVS shorts
     - 50,772 synthesized
     - 8,977.4 (sign-off)
   * - node-22, signoff-node22p
     - ctn_node, rtl-9 (521cad5), SRAM match (61962a0), variant node22
     - GDS after one router pass and the ECO stage; partial sign-off run
       (macros, grid, parasitics, corners, slack, electrical, power, ir)
     - +21.2 placed; -33.6 after the tree; -92.2 sign-off (func SS)
     - 0 placed; -238.8 after the tree; -9,058 sign-off
     - sign-off: -2.7 at SS, -15.6 at TT, -36.1 at FF (1,710 endpoints)
     - 0
     - 26,629 (router, one pass)
     - 65,028 placed
     - 7,713 placed
   * - node-24m
     - node-24's global route, detailed route again in one run of several
       passes, stopped after pass 2; ECO stage of e8e4c61 (8e7db5c, e8e4c61)
     - GDS
     - -7.55 at SS (23 endpoints; signoff-node24m)
     - -33.6
     - met at SS and TT; -23.0 at FF (175, TNS -409.7); shift FF -4.55 (25)
     - 0 (node-24's)
     - 4,680 from the router; 4,087 at sign-off, 770 shorts
     - as node-24
     - as node-24
   * - node-24e
     - node-24's route, ECO stage sparing hold (e8e4c61)
     - GDS
     - -3.38 at SS (28 endpoints; signoff-node24e)
     - -22.0
     - met at SS and TT; -22.15 at FF (222, TNS -525.6); shift FF -7.38 (36)
     - 0 (node-24's)
     - as node-24
     - as node-24
     - as node-24
   * - node-25
     - node-24 with the hold and slew ECO, every wire taken up, global and
       detailed route again (9055610)
     - detailed route, stopped 30% into pass 2
     - n/a
     - n/a
     - 0.0 in the ECO's own timing (1,130 SLVT hold buffers)
     - 0 after 30 extra iterations (node-24: 6); wire length +8.6%
     - 28,162 after pass 1
     - +1,134
     - n/a
   * - node-25s0
     - node-25's database after the router's first pass (9055610)
     - fillers, ECO stage, final, GDS
     - -654.2 (ECO stage's timing; -810.6 before it)
     - n/a
     - -79.3 (ECO stage's timing)
     - n/a
     - 28,162
     - n/a
     - n/a
   * - signoff-node34w
     - the whole sign-off run of node-34 from the project's folder
       (d9cd1bf's pending list, constraints of 8516ea7), -j 14, --record
     - **SIGNOFF OPEN**, 26 passed; open: ir, slack, electrical; 1 h 40 min
     - -43.97
     - -2,344.4
     - -35.22 at FF
     - n/a
     - 0 (routing, LVS and DRC pass)
     - 50,620 synthesized
     - 9,218.7
   * - node-34, signoff-node34a, -node34b, -node34d to -node34h
     - make final-ctn_node on tile-16's views, the top step of make signoff
       (466579a; sign-off with the constraints of 8516ea7), FLOW_CORES 14
     - GDS; partial sign-off runs covering every check: slack,
       electrical and ir fail
     - -43.97 (signoff-node34e; 201 endpoints, 192 parent release inputs)
     - -2,344.4
     - -35.22 at FF (3,476 endpoints, 3,156 child data inputs); -7.27 at TT
     - 0
     - 0 (router and sign-off); DRC 0 (signoff-node34h)
     - 50,620 own synthesized; 82,079 placed (signoff's placement
       figure)
     - 9,218.7
   * - node-34hb
     - probe: node-34's placed database, the tree stage with the HB delay
       cells freed for hold repair (uncommitted, 466579a)
     - tree stage
     - -44.1 (tree stage's estimate; TNS -2,207.6)
     - -2,207.6
     - -34.6 (estimate; 6,963 HB cells against 14,801 buffers)
     - n/a
     - not routed
     - n/a
     - n/a
   * - tile-16, signoff-tile-9
     - clean build of the port tile, the tile steps of make signoff
       (466579a), FLOW_CORES 8 then 11
     - GDS and views; **SIGNOFF PASS** (whole run)
     - +0.849 (signoff-tile-9, as signoff-tile-8)
     - 0
     - +3.553 at FF
     - 0
     - 0
     - 39,036 synthesized
     - 7,172.4
   * - tile-17x, tile-17y
     - probes: child_flit_data's minimum input delay at -75 and -45 ps
       (uncommitted, 466579a)
     - global route, failed (GRT-0116)
     - +5.7 (tree stage's estimate)
     - n/a
     - +6.0 (718 and 95 hold buffers against 88)
     - 5,893 and 802
     - not routed
     - n/a
     - n/a
   * - ci-28
     - fresh clone of 3010219, empty HOME, the machine to itself
     - CI
     - 10 passed, 0 failed, 16 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ci-27
     - fresh clone of a8a21bd, empty HOME, 3 cores beside node-34's
       sign-off runs
     - CI
     - 10 passed, 0 failed, 23 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ci-26
     - fresh clone of 749fda8, empty HOME, 3 cores beside node-34's
       sign-off runs
     - CI
     - 9 passed, 1 failed: the top's early sign-off (exceptions: two false
       paths through scan_en match no path; constrained: crossings into
       clock-gate SE pins without a bound); mended by 8516ea7
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ci-25
     - fresh clone of 466579a, empty HOME, 3 cores beside the tile's router
       (the first CI run after 7d46f0c's change to the views' writer)
     - CI
     - 10 passed, 0 failed, 22 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ci-24
     - fresh clone of eeca7ba, empty HOME, 3 cores beside the top's tree stage
     - CI
     - 10 passed, 0 failed, 22 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - node-32
     - make final-ctn_node on tile-15's views, the top step of make signoff
       (1fa60ed)
     - global route; detailed route running at the stop
     - -12.57 (global route's estimate, both corners)
     - -68.1
     - -60.63 (child data into tiles 6 and 7, estimate)
     - 0
     - not routed
     - 83,917 placed after the tree stage (16,891 hold buffers)
     - n/a
   * - tile-15, signoff-tile-8
     - tile-14's route with the ECO stage's slew split (1fa60ed)
     - GDS, views; **SIGNOFF PASS** (whole run, new RTL)
     - +0.849 (signoff-tile-8)
     - 0
     - +3.553 at FF
     - 0 (tile-14)
     - 0
     - 44,552 placed
     - 7,172.4
   * - ci-23
     - fresh clone of 7fd53dd, empty HOME, 3 cores beside the tile's router
     - CI
     - 10 passed, 0 failed, 24 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - node-31
     - the top of rtl-10 and rtl-11 on the placed tile-14's views (3a2ec6a)
     - detailed placement
     - +39.9
     - 0
     - not run
     - not run
     - not routed
     - 65,028 placed (50,647 synthesized with the macros)
     - 7,731
   * - tile-14
     - port_tile from a clean build, routed from its own tree stage under the
       committed child budgets (9d40c26)
     - GDS and views; not signed off
     - +0.9 after the ECO stage (its own timing; +0.85 in a scratch session)
     - 0
     - +3.6 (ECO stage)
     - 0
     - 0 from the router; 18 pins over 320 ps of slew (380.2 ps)
     - 39,036 synthesized
     - n/a
   * - rtl-10, rtl-11, signoff-rtl10
     - stored op in the arrival word; no access-phase strobe at an edge
       sampling apb_presetn low (9cc5470)
     - bench, coverage and mutants pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - tile-13
     - port_tile, tile-11's route with the ECO stage again against a hold
       budget of -75 ps on child_flit_data as well, variant tile13 (690f6d6,
       reverted in the next commit)
     - ECO stage's detailed route, stopped in pass 2 (DRT-1231)
     - -35.9 before the stage, +3.6 after eco_valid
     - n/a
     - -45.1 before the stage (549 endpoints); 250 hold buffers inserted,
       not all repaired (RSZ-0064)
     - n/a
     - 9,244 after pass 0, 3,634 after pass 1 (router)
     - 257 new or changed cells (ECO log)
     - n/a
   * - tile-12, signoff-tile-7
     - port_tile, tile-11's route with the ECO stage again: child input
       budgets 480 ps (valid -75 ps for hold), valid's trunk hold buffer
       out and a chain of 6 for the loads that need it, variant tile12
       (398df39; sign-off at dbab763)
     - GDS and views; whole sign-off run: SIGNOFF PASS
     - +3.0 sign-off
     - 0
     - +3.2 sign-off
     - 0
     - 0 (router and deck)
     - 7 new or changed cells (ECO log)
     - 7,181.4
   * - node-29
     - node-28's global route, router to 0 violations after pass 7,
       finished with tile-12's views in the same run (1c77c16)
     - GDS; partial sign-off (timing, electrical, routing, LVS)
     - -69.91 (signoff-node29; 33 of 67 endpoints behind one unsplit net)
     - -1,177.7
     - -34.08 at FF, 2,660 endpoints (2,382 child data inputs); TT -9.24 (86); shift FF -25.92 (900)
     - 0 (node-28's global route)
     - 0 from the router, 0 at sign-off; LVS passes
     - as node-28
     - n/a
   * - node-28
     - node-24's synthesis, placement with pin-1, tree stage and global
       route with tile-12's views (dbab763)
     - global route
     - +0.3 after the tree stage (estimated wires)
     - n/a
     - -17.9 at fast after the tree stage, 3,566 hold buffers
     - 0 after 10 extra iterations; wire length 1,016,233 um
     - not routed
     - n/a
     - n/a
   * - node-27 (node27s7)
     - node-24's tree with pin-1's child pins (repin), net20097 split,
       router to pass 7 in one run, finished with tile-12's views (route
       2b68eed, later stages 078afb8)
     - GDS; partial sign-off (timing, electrical, routing, LVS)
     - -28.79 (signoff-node27s7)
     - -190.9
     - -24.29 at FF, 1,880 endpoints (1,811 child data inputs); shift FF -4.29 (3)
     - 0 after 7 extra iterations
     - 1 from the router, 1 at sign-off (a short, VDD to net20148 on M3); LVS 1 short
     - as node-24, one buffer more
     - n/a
   * - node-24n
     - node-24's global route, net20097 split, 20 router passes in one run,
       finished from pass 16 (route 2ac352e, later stages f2327e3)
     - GDS; partial sign-off (timing, electrical, routing, LVS)
     - -22.67 (signoff-node24n, corrected tile views)
     - -234.4
     - -23.73 at FF, 1,087 endpoints; shift FF -3.73 (5)
     - 0 (node-24's global route)
     - 292 at sign-off (291 from the router), 80 shorts, all at child
       pins (290 on the lower edge); LVS 2 shorts
     - as node-24, one buffer more
     - n/a
   * - node-24h
     - node-24's route, stages after it again with the ECO stage's hold
       rounds and the corrected tile views (701ab54)
     - fillers, ECO stage, final, GDS; partial sign-off
     - -15.84 (signoff-node24h; -16.18 on node-24e with the same views,
       signoff-node24v)
     - -125.4 (-182.3)
     - -22.15 at FF, 993 endpoints (1,248 on node-24e with the same views)
     - as node-24
     - as node-24
     - as node-24
     - as node-24
   * - node-26
     - node-24's placement, tree stage and global route again with the
       corrected tile views (3cb807d)
     - global route
     - -179.3 on the global route's estimate (node-24 -76.1, same views)
     - -12,361 (node-24 -5,567)
     - -171.3 at fast on the estimate, 15,791 hold buffers (node-24 11,497)
     - 0 after 10 extra iterations (node-24: 6); wire length +3.9%
     - n/a
     - n/a
     - n/a
   * - ci-22
     - fresh clone of 987c5eb, empty HOME, 3 cores beside sign-off runs
     - CI
     - 10 passed, 0 failed, 22 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ci-21
     - fresh clone of f1f682d, empty HOME, 3 cores beside the top's router
     - CI
     - 10 passed, 0 failed, 35 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ci-20
     - fresh clone of 398df39, empty HOME, 3 cores beside the top's and
       the tile's routers
     - CI
     - 10 passed, 0 failed, 53 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ci-19
     - fresh clone of 97f9684, empty HOME, 7 cores beside the sign-off runs
     - CI
     - 10 passed, 0 failed, 35.5 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ci-18
     - fresh clone of 641a8de, empty HOME, 7 cores beside the router
     - CI
     - 10 passed, 0 failed, 32 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ci-17
     - fresh clone of e2becc6, empty HOME, 7 cores beside the sign-off runs
     - CI
     - 10 passed, 0 failed, 23 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ci-16
     - fresh clone of 9055610, empty HOME, 7 cores beside the router
     - CI
     - 10 passed, 0 failed, 23.5 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - view-probe-1
     - tile-11's routed layout (variant eco), its SS view (16fc53c)
     - the view's setup arc at child_flit_valid read again
     - arc 86.7 in the view, 101.8 derated, 106.7 in flat-4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ci-15
     - fresh clone of ddb7008, empty HOME
     - CI
     - 10 passed, 0 failed, 24 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ci-14
     - fresh clone of 1e34956, empty HOME
     - CI
     - 10 passed, 0 failed, 26 minutes (7 cores, beside the router)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ci-13
     - fresh clone of 97a9496, empty HOME
     - CI
     - 10 passed, 0 failed, 26 minutes (7 cores, beside the router)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ci-12
     - fresh clone of 269032c, empty HOME
     - CI
     - 10 passed, 0 failed, 21 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ci-11
     - fresh clone of 21f5c3c, empty HOME
     - CI
     - 10 passed, 0 failed, 23 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - signoff-tile-6
     - port_tile, tile-11's layout (variant eco) with the RTL of rtl-9
     - whole sign-off run with --record: SIGNOFF PASS, 26 passed
     - +3.0 (sign-off)
     - 0
     - +3.2 (sign-off)
     - 0
     - 0
     - 39,036 synthesized
     - 7,181.0 (sign-off)
   * - rtl-8, rtl-9
     - RTL after the freeze (505bf0e, 521cad5)
     - lock, design, bench, coverage, mutants
     - all pass; latency 27 cycles
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - node-20, signoff-node20p
     - ctn_node, rtl-8 (505bf0e), ECO clock step (61b0b04), variant node20
     - GDS after one router pass and the ECO stage; partial sign-off run
       (macros, grid, parasitics, corners, slack, electrical, power, ir)
     - +24.7 placed; -25.8 after the tree; -105.2 sign-off (func SS)
     - 0 placed; -6,077 sign-off
     - sign-off: -10.5 at SS, -35.1 at TT, -93.9 at FF (4,004 endpoints)
     - 0
     - 28,938 (router, one pass)
     - not counted
     - not counted
   * - node-19, signoff-node19w
     - ctn_node, rtl-7 (522642d), grid-2, variant node19
     - whole sign-off run of node-19's GDS (signoff run -D variant=node19
       -D synth_variant=node19): SIGNOFF FAIL, 21 passed; failed levels,
       record; open routing, ir, drc, lvs, slack, clocks, electrical
     - -101.7 (func SS)
     - -3,786
     - -67.1 at FF (2,493 endpoints)
     - 0
     - 22 of 25 DRC rules fail; 1,513 LVS shorts
     - 66,403 placed
     - 9,035.5 (sign-off)
   * - ci-10
     - fresh clone of e68a532, empty HOME
     - CI
     - 10 passed, 0 failed, 22 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - node-19, signoff-node19p
     - ctn_node, rtl-7 (522642d), grid-2 (0014c87), variant node19
     - GDS after one router pass and the ECO stage; partial sign-off run
       (macros, grid, parasitics, corners, slack, electrical, power, ir)
     - +35.0 placed; -10.6 after the tree; -101.7 sign-off (func SS)
     - 0 placed; -3,786 sign-off
     - sign-off: met at SS; -40.2 at TT, -67.1 at FF (2,493 endpoints)
     - 0
     - 28,139 (router, one pass)
     - 66,403 placed
     - 7,800 placed
   * - ci-9
     - fresh clone of 0014c87, empty HOME
     - CI
     - 10 passed, 0 failed, 26 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - node-17, signoff-node17p
     - ctn_node, vector capture stage (3dafee6), repair after the tree on
       (11e4a89), base variant
     - GDS after one router pass and the ECO stage; partial sign-off run
       (macros, grid, parasitics, corners, slack, clocks, electrical, power,
       ir)
     - -166.7 placed (6 endpoints); -168.9 after the tree; -151.8 after
       global route (estimate); -82.0 sign-off (func SS)
     - -763.9 placed; -3,728 sign-off
     - sign-off: met at SS; -10.0 at TT, -34.7 at FF (3,662 endpoints, input
       ports)
     - 0
     - 27,487 (router, one pass)
     - 66,870 placed
     - 7,776 placed
   * - node-18
     - ctn_node, blocked bits without reset (8551ce5), variant node18
     - detailed placement
     - +18.4
     - 0
     - not run
     - 0
     - not routed
     - 67,495
     - 7,858
   * - rtl-5, rtl-6, rtl-7
     - RTL after the freeze (3dafee6, 8551ce5, 522642d)
     - lock, design, bench, coverage, mutants
     - all pass; latency 27 cycles
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ci-8
     - fresh clone of a5f829d, empty HOME
     - CI
     - 10 passed, 0 failed, 30 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ci-7
     - fresh clone of 2e94bf1, empty HOME
     - CI
     - 10 passed, 0 failed, 26 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - tile-11, signoff-tile-5
     - port_tile, ECO stage with 21 SLVT swaps, one slew buffer and 15 nets
       rerouted, variant eco (c921f4d; sign-off at 92983df)
     - GDS and views; whole sign-off run: SIGNOFF PASS
     - +3.0 sign-off
     - 0
     - +3.2 sign-off
     - 0
     - 0 (router and deck)
     - 44,637 and 1 new or changed cell (ECO log)
     - 7,181.0
   * - node-16
     - ctn_node, node-15's placement, register branch of 7 runs and 3 pads
     - tree (no repair)
     - -193.7 after the tree
     - -77,734 after the tree
     - -143.9 after the tree; 1,238 child pins under 0 at FF (3,839 in node-15)
     - n/a
     - not routed
     - not read
     - not read
   * - node-15
     - ctn_node, present tile views, wider M5 and denser M8 in the top
       logic, trunk estimated as routed, SRAM clocks matched, pads sized
       on both corners (c921f4d)
     - global route (not detail-routed: timing far from met)
     - -188.7 after the tree; -302.5 after global route
     - -131,286 after global route
     - -155.4 at SS, -135.9 at FF after global route (no repair)
     - 0
     - not routed
     - not read
     - not read
   * - node-14
     - ctn_node, register branch hung on the trunk beside tile 8
     - tree (stopped): registers 27.9 ps late with one pad
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
   * - ci-6
     - fresh clone of efee35f, empty HOME
     - CI
     - 10 passed, 0 failed, 36 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - flat-5
     - tile base and node-24e final netlists and SPEF (e8e4c61)
     - flat timing, func and shift at SS and FF
     - -25.1 (func SS; 59 endpoints)
     - -490.4
     - func: met at SS, -20.9 at FF (1,473); shift: met at SS, -14.8 at FF
       (50)
     - n/a
     - n/a
     - n/a
     - n/a
   * - flat-4
     - tile base and node-24 final netlists and SPEF (5598184)
     - flat timing, func and shift at SS and FF
     - -25.1 (func SS; 47 endpoints)
     - -474.1
     - func: -4.9 at SS (38), -20.9 at FF (1,587); shift: met at SS,
       -14.8 at FF (52)
     - n/a
     - n/a
     - n/a
     - n/a
   * - flat-3
     - tile base and node-23 final netlists and SPEF (86f3326)
     - flat timing, func and shift at SS and FF
     - -46.6 (func SS; 96 endpoints)
     - -1,618.8
     - func: -9.1 at SS (84), -42.8 at FF (3,219); shift: met at SS,
       -42.8 at FF (632)
     - n/a
     - n/a
     - n/a
     - n/a
   * - flat-2
     - tile base (tile-11, signed off as signoff-tile-6) and node-22 final
       netlists and SPEF (3168b90; make flat-timing
       FLAT_TOP_RESULTS=.../node22)
     - flat timing, func and shift at SS and FF
     - -92.2 (func SS; 261 endpoints)
     - -9,463.2
     - func: -15.5 at SS (81), -30.5 at FF (2,764); shift: -1.1 at SS,
       -14.7 at FF (652)
     - n/a
     - n/a
     - n/a
     - n/a
   * - flat-1
     - tile-9 and node-13e final netlists and SPEF (efee35f)
     - flat timing, func and shift at SS and FF
     - -181.4 (func SS)
     - -66,830.8
     - -127.7 at SS, -106.0 at FF (6,312 endpoints)
     - n/a
     - n/a
     - n/a
     - n/a
   * - node-13e, signoff-node-2, signoff-node-3
     - ctn_node, ECO stage (supply pins, Vt swaps) on node-13r1 (03c0e9a;
       sign-off at d1bfff2 and 30fc023)
     - GDS; whole sign-off runs: signoff-node-2 ended by the out-of-memory
       handler after 16 checks; signoff-node-3 SIGNOFF OPEN (20 passed)
     - -188.9 sign-off (-181.4 flat)
     - -68,040
     - -106.0 at FF, 5,477 endpoints
     - 0 (global)
     - 24,908 router violations; deck markers in 14 of 17 judged rules
     - 69,650 logic cells (final)
     - 7,881.1
   * - node-13r1, signoff-node-1
     - ctn_node, one router pass (9bb9ae8; sign-off at 817c605)
     - GDS; whole sign-off run ended by a restart of the session's shell
       before its clocks, sdc, constrained and exceptions checks reported
     - -254.9 sign-off
     - -99,050
     - -106.0 at FF, 5,472 endpoints
     - 0 (global)
     - 24,908 router violations; deck markers in 14 of 17 judged rules
     - 69,650 logic cells (final)
     - 7,881.1
   * - tile-9, signoff-tile-4
     - port_tile, ECO stage with 21 driver swaps to SLVT (9bb9ae8; sign-off
       at d1bfff2)
     - GDS and views; whole sign-off run: SIGNOFF OPEN, only the slew of
       1 pin at FF open
     - +3.6 sign-off
     - 0
     - +3.0 sign-off
     - 0
     - 0 (router and deck)
     - 44,637 logic cells (final)
     - 7,180.7
   * - tile-10
     - port_tile, ECO with one slew buffer, 11 nets rerouted
     - ECO detailed route stopped in its third pass on DRT-1231
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
   * - tile-7
     - port_tile, ECO with slew repair (34 nets, 49 buffers)
     - ECO detailed route stopped in its second pass (1,199 violations)
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
   * - node-13
     - ctn_node, placement density 0.68 (7114302)
     - tree without repair; global route 0 overflow; detailed route
       stopped in its second pass
     - -347.9 placed
     - -35,486 placed
     - not read (tree without repair)
     - 0 placed; 0 after the tree (3 extra iterations)
     - 24,908 router violations after the first pass
     - 67,995 placed
     - 7,581
   * - node-12
     - ctn_node, ABC area script, routed tile's views (62f81ea)
     - tree without repair; global route stopped with overflow
     - -254.8 placed; -348.4 after the tree
     - -66,810 placed
     - 6,339 endpoints under 0 at FF (tree, no repair)
     - 465 placed (10 iterations); 3,782, 995 and 1,419 after 5, 10 and
       15 iterations of the routed tree
     - not routed
     - 69,797 placed
     - 7,756
   * - tile-6
     - port_tile, gate balancing, chains by branch, early ingress
     - detailed route, 0 violations
     - +8.2 after global route
     - 0
     - +6.0 after the tree
     - 0
     - 0 (router)
     - not read
     - not read
   * - tile-4, tile-5
     - port_tile, stock tree (tile-4), then gate balancing (tile-5)
     - clock tree, global route (tile-5)
     - +14.6 after the tree (tile-5)
     - 0
     - 9,002 hold buffers, stopped (tile-4); 2,050 (tile-5)
     - 172 (tile-5)
     - not routed
     - not read
     - not read
   * - node-3
     - ctn_node, stage-B fix, via stacks two cuts tall (55b2d2f)
     - detailed placement
     - -214.5
     - -23,425
     - not run
     - 10 after 10 iterations
     - not routed
     - 61,551
     - 7,402
   * - node-2
     - ctn_node (RTL of 08:15) on the tile views
     - detailed placement
     - -907.4
     - -409,073
     - not run
     - 1,393 after 10 iterations
     - not routed
     - 67,168
     - 7,792
   * - node-1
     - ctn_node (43f10fb) on the tile-1 views
     - detailed placement
     - -728.8
     - -367,455
     - not run
     - not read
     - not routed
     - 66,961
     - 7,770
   * - rtl-1
     - ctn_node (5afb14c)
     - bench, coverage, mutants (25 of 30)
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
   * - rtl-2
     - ctn_node (bench of 6202b48 and later)
     - bench, mutants (29 of 30, 20 of 20)
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
   * - rtl-4
     - ctn_node, two-operand lane adders
     - bench, coverage, mutants (29 of 30, 20 of 20)
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
   * - rtl-3
     - ctn_node, stage-B timing fix
     - bench, coverage (99.3 %, 98.6 %), mutants (29 of 30, 20 of 20)
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
   * - ci-5
     - both levels, fresh clone of 15fd57d, empty HOME
     - CI: 10 passed, 0 failed in 35 minutes
     - not read
     - not read
     - not run
     - not read
     - not routed
     - not read
     - not read
   * - ci-4
     - both levels, fresh clone of 331a183, empty HOME
     - CI: 10 passed, 0 failed in 98 minutes at nice 15 beside the top's
       detailed route and a tile sign-off run (mutant survivor
       u_apb.ready_seen_q, as before)
     - not read
     - not read
     - not run
     - not read
     - not routed
     - not read
     - not read
   * - ci-3
     - both levels, fresh clone of b382b06, empty HOME
     - CI: 10 passed, 0 failed in 34 minutes (coverage 99.4 %, 98.6 %; mutants 29 of 30, 20 of 20)
     - not read
     - not read
     - not run
     - not read
     - not routed
     - not read
     - not read
   * - ci-2
     - both levels, widened tile
     - CI: tile placement, early sign-off of both levels
     - not read
     - not read
     - not run
     - not read
     - not routed
     - not read
     - not read
   * - ci-1
     - port_tile, depths 2/23, widened budgets
     - detailed placement, floorplan check failed (52.1%)
     - not read
     - not read
     - not run
     - not read
     - not routed
     - not read
     - not read

The records of these runs are in this folder: tile_place.rst (tile-1,
tile-2, ci-1 and ci-2), tile_route.rst (tile-4 to tile-10, signoff-tile-1 to
-4), node_place.rst (node-1 to node-13e, signoff-node-1 and -2, flat-1, synth-abc), rtl_checks.rst (rtl-1 to
rtl-4) and own_checks.rst (the own checks and clock reports). The
layout pictures are in pictures/.
