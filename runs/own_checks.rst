=================================
Loudi-CTN: Own Checks, First Runs
=================================

The project's own checks (Makefile targets, run by make signoff on the final
layout) were first run on the placed databases of tile-3 and node-2, since
no final database existed yet. Each was also run on its bad input, where it
failed as it must. None of these figures is a sign-off figure.

Area and Cell Mix
=================

make check-area on the placed tile (tile-3) and top (node-2)::

    utilization   port_tile  50.73% (6,701.1 um2 of 13,208.7 um2)   at most 52%
    utilization   ctn_node   39.43% of the top logic region            at most 52%
    channels      14 x 6.264 um, 7.344 and 7.354 um to the top logic   at most 10 um
    SLVT share    port_tile 8.25%, ctn_node 11.82%                     at most 28%
    gated flops   port_tile 99.43%, ctn_node 92.48%                    at least 90%

check-area-bad failed each check on its fault (73.45% utilization after
3,000 um2 of buffers, a 12 um channel, 46.27% SLVT after swaps, 42.72% gated
after bypassed gates, and a missing or empty database).

Scan Shift and Four-State Reset
===============================

make check-scan-port_tile and check-scan-ctn_node (Verilator, cells from
the TT Liberty, own ICG model) shifted a pseudo-random sequence through every
chain of the placed netlists: tile chains of 4,864 and 4,865 flops, top
chains of 10,054 and 10,055 flops through two tile chains and a top segment,
and the pclk chain of 167 flops. check-scan-bad failed on chain 1 of the
damaged tile (3,869 of 7,792 bits wrong). make check-four-state (Icarus)
found every one of 230 control outputs of the node and its 16 tiles known
in every cycle after each reset, and check-four-state-bad failed on the 32
credit outputs of an RTL copy without the reset of credit_pending. The
four-state run is idle only, and the shift run is zero-delay.

Power Ratios (power-1)
======================

make check-power ran the bench's workload, quarter and idle runs with a
gate-level top (an own synthesis of the RTL of 55b2d2f) and RTL tiles,
replayed each tile's recorded ports on the placed tile netlist (all 48
replays matched the RTL), and read power at TT over the bench's 1,000-cycle
window::

    run        node own   16 tiles   standard cells   SRAMs
    workload   12.445     374.449    386.893 mW       60.604 mW
    quarter    11.134     201.633    212.767 mW       60.604 mW
    idle        0.657       2.985      3.643 mW       60.604 mW

    idle / workload     0.009   (at most 0.15)
    quarter / workload  0.550   (at most 0.50)   FAIL

The quarter-load ratio misses. A tile whose child sends spends 20 to 24 mW
at quarter load as at full load, and a tile whose child is silent still
spends about 9.5 mW, because the sweep vector passes through its fold
stages every cycle and toggles the lane ALUs. The netlists have no clock
tree and the top has no wire loads, which would raise both ratios.
check-power-bad failed on swapped activity (idle to workload 106.2).
Operand isolation of the tile's lane ALUs when no flit is folded is the
next RTL change; it was not made in this run.

Flat Timing
===========

make flat-timing ran its four sessions (func and shift at SS and FF) on
netlists written from the placed tile (tile-3) and top (node-2), with
parasitics estimated from placement standing in for the final SPEF files:
about 25 minutes and 13 GB a session, 713,355 leaf instances flat, no
unannotated net with a load, check_setup clean. Its slacks (setup WNS
-25,018 ps at func SS) come from clock nets of 10,000 pins without a tree
and are no timing result. flat-timing-bad stopped the check on each of four
broken inputs (a missing tile SPEF, a renamed tile, an unknown module, a
tile SPEF of one net).

Clock Tree Report (cts_dev)
===========================

The top's strip tree (flow/ctn_node/clock_tree.tcl and post_cts.tcl) was
built on a copy of the node-2 placement, with repair skipped, and measured
by make clock-report-ctn_node, one corner a session::

                                      SS                FF
    tile clock pins, min/mean/max     508.4/509.5/510.7  346.3/347.6/348.7 ps
    top registers, min/mean/max       601.7/660.2/878.8  385.7/401.8/631.7 ps
    worst neighbouring tiles          1.0 ps             0.7 ps
    innermost tiles to top registers  0.2 ps             36.9 ps  FAIL

The trunk reaches every tile within 2.5 ps. The top's own registers spread
over 277 ps at SS, because about 400 of them stood in the channels up to
700 um away on that placement, and at FF their branch misses the innermost
tiles by 36.9 ps against the 20 ps allowed, since it scales with the corner
differently from the wire-heavy trunk. TILE_CLOCK_LATENCY is a stand-in
until the routed tile is measured. clock-report-bad failed on a delay cell
in front of u_tile_05's clock pin (828 ps against both neighbours).

Clock Tree Report (node-12)
===========================

make clock-report-ctn_node on node-12's tree without repair (4_cts.odb,
TILE_CLOCK_LATENCY from the routed tile's views), one corner a session::

                                      SS                 FF
    tile insertion delay (views)      269.5              167.3 ps
    tile clock pins, min/mean/max     476.2/477.3/478.5  326.1/327.4/328.5 ps
    top registers, min/mean/max       637.4/746.6/793.5  398.8/471.8/520.5 ps
    SRAM clock pins, min/mean/max     717.2/770.1/811.8  455.7/503.9/541.5 ps
    worst neighbouring tiles          1.0 ps             0.7 ps
    innermost tiles to top registers  1.0 ps  pass       24.0 ps  FAIL

The trunk reaches every tile within 2.3 ps and neighbouring tiles differ by
1.0 ps at most. The register branch, matched at SS, misses the tiles by 24.0
ps at FF against the 20 ps allowed (FLW-0977, exit 1). The top's registers
spread over 156.1 ps at SS and 121.7 ps at FF: the earliest are the request
capture registers (u_request.capture_*, 398.8 ps at FF) on the ungated
branch, the latest the lane 0 registers of the combine (520.5 ps).

Own Checks on tile-15
=====================

From the worktree of 1fa60ed on tile-15's final database (base), 3 cores::

    check-util-port_tile    FAIL  utilization of the core is over 52%: 54.74% (7,229.9 um2 of 46,522 cells in 13,208.7 um2)
    check-slvt-port_tile    pass  SLVT share 8.63% (3,843 of 44,552 standard cells)
    check-gated-port_tile   pass  99.43% of flops behind 38 clock gates (9,674 of 9,729)
    check-scan-port_tile    SCAN CHECK PASS (port_tile): 2 chains shift (4,930 and 4,799 flops), 37 s
    check-four-state        FOUR-STATE CHECK PASS (rtl): 488 outputs checked, 230 of them control (rtl-11)

The utilization miss stands in signoff/pending (tile_utilization). The
checks that need the top's layout (channels, the top's utilization, SLVT
share and gated flops, the top's scan shift, power ratios, the clock
report, flat timing) were not run in this session: no routed top of the
new RTL exists.

Own Checks on tile-16 and node-34
=================================

From a worktree of a1531ed (the layout steps' files of 466579a) on the
final databases of tile-16 and node-34 (base), the layouts that make
signoff builds; one core for the area checks, the scan shift of the tile,
the four-state run, the clock reports and the power check, four for the
top's scan shift, four for flat timing::

    check-util-port_tile    FAIL  54.74% (7,229.9 um2 of 46,522 cells in 13,208.7 um2)
    check-util-ctn_node     pass  47.23% of the top logic region (7,727.0 um2 of 64,630 cells)
    check-channels          pass  6.264 um between tiles, 7.344 and 7.354 um to the top logic
    check-slvt-port_tile    pass  8.63%
    check-slvt-ctn_node     pass  11.66%
    check-gated-port_tile   pass  99.43%
    check-gated-ctn_node    pass  93.99%
    check-scan-port_tile    SCAN CHECK PASS (port_tile): 2 chains shift, 57 s
    check-scan-ctn_node     SCAN CHECK PASS (ctn_node): 17 chains shift, 146 s (4 threads)
    check-four-state        FOUR-STATE CHECK PASS (rtl): 488 outputs checked, 230 of them control
    check-power             POWER CHECK FAILED: quarter to workload 0.589 (limit 0.50), idle 0.026 (limit 0.15)
    clock-report-ctn_node   4_cts: pass at both corners; 6_final: FLW-0977, 3 faults
    flat-timing             NOT MET (flat-7, below)

The top's scan shift first ran on one core and stopped at its 480 s
compile time-out (SCAN CHECK FAIL, model not built); run again with four
threads it passed. That first run is a failure of the run, not of the
chains.

check-power, the first on final netlists with clock trees and extracted
parasitics of both levels (standard cells, mW at TT over the bench's
1,000-cycle window; the SRAMs' 60.6 mW stand outside the ratio)::

    Run        Node own   16 tiles  Std cells
    workload     48.974    508.992    557.966
    quarter      41.868    286.944    328.813
    idle          4.060     10.174     14.234

The quarter ratio rose from 0.550 (power-1, stand-in netlists without a
clock tree) to 0.589: the clock trees and wires add power that does not
scale with the load.

make clock-report-ctn_node, each corner in a session of its own::

                                       4_cts SS   4_cts FF   6_final SS  6_final FF
    tile insertion delay (views)        251.8      154.3      251.8       154.3 ps
    tile clock pins, mean (spread)      431.9 (3.1) 282.2 (3.6) 553.3 (27.1) 395.2 (36.1) ps
    top registers, mean (spread)        698.0 (86.5) 435.8 (59.4) 830.8 (87.9) 527.9 (61.5) ps
    SRAM clock pins, mean               667.0      428.6      812.8       526.0 ps
    faults                              0          0          1           2

The faults at 6_final are tile 7 against the top registers at SS
(-29.3 ps) and tiles 7 and 8 at FF (+39.8 and +40.0 ps). From the tree
stage to the routed layout the tiles' pins moved 121 ps later at SS and
113 ps at FF, the top registers 133 and 92 ps.

flat-7, make flat-timing FLAT_JOBS=2 (the memory guard ran one session at
a time, about 11 minutes and 13 to 14 GB each); the shift sessions read
749fda8's shift constraints, since replaced by 8516ea7::

    mode   corner  setup WNS  TNS     endpoints  hold WNS  TNS       endpoints
    func   SS      -44.0      -294.5  49         -6.4      -18.5     4
    func   FF      135.1      0.0     0          -25.0     -15690.8  2447
    shift  SS      122.9      0.0     0          -6.4      -18.5     4
    shift  FF      487.7      0.0     0          -25.0     -448.4    45

The hold misses at SS are tile 8's fold outputs into
u_vec_capture.east_data_q, which sign-off on the tile's views passes at
SS; the worst at FF is u_release.out_data_q[18] into tile 8's release
register.
