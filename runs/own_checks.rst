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
