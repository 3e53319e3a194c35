===========================================================
Loudi-CTN Level-1 Combining Node: Interface Specification
===========================================================

.. sectnum::

Boundary of the Node
====================

The node (module ctn_node) has 16 child links, one parent link, an APB
register interface and scan. Every link is synchronous to clk_net and every APB
signal to pclk. The child, parent and release links move one flit per cycle
under credits. The arithmetic that turns contributions into a reduction is
specified in the specification of the node, section 5. This document gives
everything else that is visible at the ports.

Cycle n of a transfer counts clk_net cycles from the cycle in which a flit is
on its port (cycle 0). Cycle n after a reset counts from the first clock edge
at which the reset pin is sampled high, so cycle 1 is the cycle after that
edge.

Ports
=====

Clocks, Resets and Scan
-----------------------

The clock, reset and scan ports are listed in the following table.

=============  ===  =====  ===========================================================
Port           Dir  Width  Function
=============  ===  =====  ===========================================================
clk_net        in   1      network clock, 909 ps
pclk           in   1      APB clock, 10 ns, asynchronous to clk_net
rst_net_n      in   1      clk_net reset, active low, synchronous to clk_net
apb_presetn    in   1      pclk reset, active low, synchronous to pclk
scan_en        in   1      scan shift enable and clock-gate test enable, 0 in func
scan_in        in   17     chain inputs
scan_out       out  17     chain outputs, low in the RTL until the chains are stitched
=============  ===  =====  ===========================================================

The chains are listed in the following table.

=========  ==========================================================
Chain      Contents, from scan_in to scan_out
=========  ==========================================================
0 to 15    tile k chain 0, tile k chain 1, a segment of top clk_net flops
16         the pclk flops
=========  ==========================================================

Child Links
-----------

Each child NN (00 to 15) has the ports of the following table. Child NN is
served by tile NN.

=====================  ===  =====  =================================================
Port                   Dir  Width  Function
=====================  ===  =====  =================================================
childNN_flit_valid     in   1      a flit is on childNN_flit_data in this cycle
childNN_flit_data      in   288    child flit, header [287:256], payload [255:0]
childNN_flit_credit    out  1      one credit to the child in each cycle it is high
childNN_rel_valid      out  1      a release is on childNN_rel_data in this cycle
childNN_rel_data       out  288    release, with the group rewritten to the own group
=====================  ===  =====  =================================================

Parent Link and Release Link
----------------------------

The ports towards the parent are listed in the following table.

====================  ===  =====  ==================================================
Port                  Dir  Width  Function
====================  ===  =====  ==================================================
parent_flit_valid     out  1      a reduction is on parent_flit_data in this cycle
parent_flit_data      out  544    reduction, header [543:512], lanes [511:0]
parent_flit_credit    in   1      one credit to the node in each cycle it is high
parent_rel_valid      in   1      a release is on parent_rel_data in this cycle
parent_rel_data       in   288    release from the parent
parent_rel_credit     out  1      one release credit to the parent in each cycle
====================  ===  =====  ==================================================

APB
---

The APB ports are listed in the following table. The interface has no pprot or
pstrb.

============  ===  =====  ==========================================
Port          Dir  Width  Function
============  ===  =====  ==========================================
apb_paddr     in   12     byte address
apb_psel      in   1      select
apb_penable   in   1      access phase
apb_pwrite    in   1      write when high
apb_pwdata    in   32     write data
apb_prdata    out  32     read data
apb_pready    out  1      transfer complete
apb_pslverr   out  1      error, valid when apb_pready is high
apb_irq       out  1      interrupt, active high, level
============  ===  =====  ==========================================

The ports of ctn_node are in this order: clk_net, pclk, rst_net_n, apb_presetn,
the ports of child00 to child15 (flit_valid, flit_data, flit_credit, rel_valid,
rel_data for each), the parent ports in the order above, the APB ports in the
order above, scan_en, scan_in and scan_out.

Port Timing
-----------

The port budgets are given in the following table. Each counts from the mean
clock arrival at the node's port registers at each corner, and the neighbours'
registers must be clocked at that arrival, to within the mismatch given in the
specification of the node, section 10.4.

=====================  ======================  =========  ==================  ======
Ports                  Clock and mode          Max delay  Driver              Load
=====================  ======================  =========  ==================  ======
child*                 clk_net, func           364 ps     BUFx2_ASAP7_75t_L   4 fF
parent_*, rst_net_n    clk_net, func           500 ps     BUFx2_ASAP7_75t_L   8 fF
apb_*                  pclk, func              5 ns       BUFx2_ASAP7_75t_L   5 fF
every port             both clocks, shift      4 ns       BUFx2_ASAP7_75t_L   4 fF
clk_net, pclk          clock                              BUFx4_ASAP7_75t_L
=====================  ======================  =========  ==================  ======

The maximum delay is the time taken outside the node, before the reference for
an input and after it for an output. The minimum delay is 0 at every port. The
node's constraints widen both by the permitted clock mismatch.

Flit Formats
============

Child Flit
----------

A child flit has a 32-bit header in [287:256] and a 256-bit payload in
[255:0]. The header fields are given in the following table, with bit numbers
relative to bit 256.

=======  ======  ==============================================================
Bits     Field   Values
=======  ======  ==============================================================
[5:0]    group   0 to 63
[8:6]    op      0 ADD, 1 MIN, 2 MAX, 3 AND, 4 OR, 5 XOR, 6 and 7 reserved
[10:9]   fmt     0 INT32, 1 INT64, 2 FP32, 3 reserved
[17:11]  bp      binary point, unsigned (0 to 127), used only with FP32
[31:18]  (none)  reserved, ignored
=======  ======  ==============================================================

The payload holds elements as given in the following table.

==============  ========  ===================
Format          Elements  Element bits
==============  ========  ===================
INT32, FP32     8         k at [32k+31:32k]
INT64           4         j at [64j+63:64j]
==============  ========  ===================

A flit with a reserved op or fmt is accepted and folded, and sets MISMATCH in
its reduction.

Parent Flit
-----------

A parent flit has a 32-bit header in [543:512] and eight 64-bit lanes in
[511:0], lane k at [64k+63:64k]. The lane contents are specified in the
specification of the node, section 5.2. The header fields are given in the
following table, with bit numbers relative to bit 512.

=======  ========  ==============================================================
Bits     Field     Value
=======  ========  ==============================================================
[5:0]    group     parent group from the context
[8:6]    op        op from the context
[10:9]   fmt       fmt of the contributions, 0 when MISMATCH is set
[17:11]  bp        bp of the contributions for FP32, otherwise 0
[18]     OVERFLOW  flag
[19]     INVALID   flag
[20]     MISMATCH  flag, lanes forced to zero
[25:21]  count     number of contributing children (1 to 16)
[31:26]  (none)    zero
=======  ========  ==============================================================

Release Flit and Release Rewrite
--------------------------------

A release is 288 bits with a 32-bit header in [287:256]. Only its group field
[261:256] is interpreted. On the parent release link it holds the parent group.

The node maps the parent group to its own group through the release map, which
the context commands write. It sends the release to all 16 children with
[261:256] replaced by the own group and every other bit unchanged. A release
whose parent group maps to no enabled group is dropped. Its credit is still
returned, and STATUS[16] is set.

Link Protocols
==============

Credits
-------

The three credit-based links follow the same rules. The receiver returns
credits on its credit output, one credit for each cycle in which the output is
high. The sender may drive valid high, for one cycle with its data, only while
it holds a credit, and each flit uses one credit. A credit seen on the port in
cycle X may be used from cycle X+1. The links are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 18 14 18 50

   * - Link
     - Sender
     - Initial credits
     - Credit returned
   * - child flit link
     - child
     - 25 per child
     - when the flit leaves the tile's fold queue, or when a duplicate is
       dropped, one per cycle
   * - parent flit link
     - node
     - 1 to 255 from the parent, at least 28 for full rate
     - by the parent, when it has room
   * - parent release link
     - parent
     - 8 from the node
     - when the release has been looked up, also when it is dropped

The release link to the children has no flow control, and every child must
accept a release in any cycle.

Child Flit Link
---------------

A flit on the port in cycle 0 is in the tile's ingress buffer in cycle 1. The
node never drops a flit outside a reset except a duplicate, and never returns
more credits than it has received flits plus its initial grant. The sizes of
the node assume a child that sends two cycles after a credit (cycle X+2). With
that response the node takes one flit per cycle from every child while the
children stay within two groups of each other.

Each tile keeps an open bit per group. It is set when the tile accepts a flit
of that group and cleared when the group's completion notice passes the tile.
A flit of a group that is open at its tile is a duplicate. It is dropped, its
credit is returned, it makes no request and it sets STATUS[k] for child k.

Let P be the cycle in which a group's reduction is on the parent port, and d
the distance of tile k from the top logic (7 - k for k up to 7, k - 8 for k from
8). The notice clears the open bit of tile k in cycle P+1+d. A flit of that
group sent by child k in cycle P+2+d or later is accepted as the start of a new
episode. A child must not send a group again until it has received the group's
release, which is always later (section 4.4).

A flit of a group that is not enabled is accepted and waits in its tile. Later
flits of that child wait behind it until the group has been enabled and swept.

Parent Flit Link
----------------

The node sends each reduction as one flit on parent_flit_valid and
parent_flit_data, using one credit. In a contention-free episode the reduction
is on the port 27 cycles after the last child's flit was on its port. The
parent must grant at least 28 credits for one reduction per cycle, returning
each in the cycle after the reduction is on its port, and must never have more
than 255 credits outstanding, the range of the node's credit count. With fewer
credits the node forwards at most about credits/26 reductions per cycle and
loses nothing. The rate of one reduction per cycle holds while no context
command is in progress.

Release Links
-------------

The parent may send one release per cycle while it holds a release credit. A
release on parent_rel_data in cycle 0 is on the ports of children 7 and 8 in
cycle 4, and on the port of child k in cycle 4+d, with d as in section 4.2. It
is on every child port by cycle 11. Releases leave in the order in which they
arrived.

The completion notice of a group clears the open bit at tile k in cycle P+1+d.
A release of the group cannot be on the parent port before cycle P+1, so it
reaches child k in cycle P+5+d at the earliest, four cycles after the notice.

APB Registers
=============

Register Map
------------

The registers are 32 bits wide and decoded on apb_paddr[11:2]. apb_paddr[1:0]
are ignored. The registers are listed in the following table.

=======  ========  =========  ===========  ==========================================
Address  Name      Access     Reset        Function
=======  ========  =========  ===========  ==========================================
0x000    ID        RO         0x43544E01   identification
0x004    CTX_DATA  RW         0x00000000   context for the next command
0x008    CTX_CMD   W, R       0x00000000   write: apply CTX_DATA to a group
0x00C    STATUS    RO, W1C    0x00000000   sticky events, clk_net side ready
0x010    IRQ_EN    RW         0x00000000   interrupt enables
=======  ========  =========  ===========  ==========================================

A write to ID, or to the read-only bit of STATUS, is ignored without an error.
Any other address reads 0 with apb_pslverr = 1, and a write to it is ignored
with apb_pslverr = 1.

Register Fields
---------------

The fields of CTX_DATA are given in the following table. Bits not listed read
as 0 and ignore writes.

========  ============  ===================================================
Bits      Field         Function
========  ============  ===================================================
[15:0]    expected      bit k set when child k must contribute
[18:16]   op            0 ADD, 1 MIN, 2 MAX, 3 AND, 4 OR, 5 XOR
[29:24]   parent group  group number used towards the parent
[31]      enable        the group may be swept
========  ============  ===================================================

The fields of CTX_CMD are given in the following table. A write uses only
[5:0], and bits not listed read as 0.

======  =============  ======  ===================================================
Bits    Field          Access  Function
======  =============  ======  ===================================================
[5:0]   group          W       group to which CTX_DATA is applied
[5:0]   last group     R       group of the last command
[8]     last refused   R       the last command was refused
[9]     busy           R       a command is still in progress on the clk_net side
======  =============  ======  ===================================================

The fields of STATUS and IRQ_EN are given in the following table. Bits not
listed read as 0 and ignore writes.

==========  ========  ======  =========================================================
Register    Bits      Access  Function
==========  ========  ======  =========================================================
STATUS      [15:0]    W1C     a duplicate flit was dropped on child k (bit k)
STATUS      [16]      W1C     a release was dropped because it was unmapped
STATUS      [31]      RO      clk_net side ready (init_done, synchronized to pclk)
IRQ_EN      [16:0]    RW      enable of the STATUS bit with the same number
==========  ========  ======  =========================================================

Transfers, Wait States and Errors
---------------------------------

Every read and every write except a write to CTX_CMD completes in its first
access cycle, with apb_pready high and no wait state. A write to CTX_CMD holds
apb_pready low until the clk_net side has executed or refused the command. The
wait covers a synchronizer in each direction and the command's own cycles, and
lasts longer while clk_net is in reset or in its initialisation pass.

A command is refused when CTX_DATA.enable = 1 and one of these holds:

* CTX_DATA.op is above 5,
* CTX_DATA.expected is 0,
* another enabled group has the same parent group.

A refused command completes with apb_pslverr = 1 and sets CTX_CMD[8], and
nothing in the node changes. An accepted command completes with apb_pslverr =
0 and clears CTX_CMD[8]. Both set CTX_CMD[5:0] to the group. A command with
enable = 0 is always accepted and disables the group.

Context Commands
----------------

An accepted command replaces the expected mask, op, parent group and enable of
its group. Sweeps issued after the command use the new context. The requests
already received for the group and its stored partial result are kept, so an
episode in progress goes on under the new context.

Releases of the new parent group are mapped to the group from the command on.
Releases of the group's old parent group, if it differs, are dropped as
unmapped from then on. A disabled group is no longer swept, and its flits wait
in their tiles until it is enabled again.

Events and Interrupt
====================

The node records the events of the following table in STATUS.

=========  ======================================================
STATUS     Event
=========  ======================================================
[k]        a duplicate flit from child k was dropped (k = 0 to 15)
[16]       a release was dropped because its parent group was unmapped
=========  ======================================================

Each event sets its STATUS bit within 8 pclk cycles. No event is lost however
closely events of one kind follow each other, although several of them may set
the bit only once. A bit stays set until software writes 1 to it.

apb_irq is high while (STATUS[16:0] & IRQ_EN[16:0]) is not zero. It changes
only on pclk edges.

Resets
======

Minimum Lengths
---------------

rst_net_n must be low for at least 8 clk_net cycles and apb_presetn for at least
4 pclk cycles. The specification of the node, section 2.3, explains both
figures. The two resets may be applied alone or together, in any order.

Ports and rst_net_n
-------------------

The clk_net ports during and after rst_net_n are given in the following table.
The link logic of all 17 neighbours must be reset by the same rst_net_n, so
neither end keeps a credit across the reset.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Port
     - During the reset
     - After the reset
   * - childNN_flit_credit
     - 0 from cycle 5 of the reset (cycle 1 is the cycle after the first edge
       that samples the pin low). In cycles 1 to 4 an output already under
       way can still appear, and the neighbours ignore it, because the same
       pin resets their link logic.
     - 25 credits, one per cycle, from about cycle 70 (2 reset stages, 64
       cycles of initialisation, 2 tile reset stages, the credit register),
       never before cycle 66
   * - childNN_flit_valid
     - ignored
     - a flit is accepted once the child holds a credit
   * - childNN_rel_valid
     - as childNN_flit_credit
     - 0 until the first release
   * - parent_flit_valid
     - as childNN_flit_credit
     - 0 until the first reduction
   * - parent_flit_credit
     - ignored
     - counted from cycle 4, and a credit in cycles 1 to 3 is lost
   * - parent_rel_valid
     - ignored
     - a release is accepted once the parent holds a credit
   * - parent_rel_credit
     - as childNN_flit_credit
     - 8 credits, one per cycle, after the initialisation pass, never before
       cycle 66

The data outputs (childNN_rel_data, parent_flit_data) are not defined while
their valid is 0.

A reset of clk_net alone leaves the APB side working. STATUS[31] reads 0 from
the reset until the initialisation pass has ended. A CTX_CMD write waits and is
executed after the pass. Its command takes effect after the pass, unless the
clk_net side had executed it before the reset, which then disabled its group
like every other. Every group is disabled, the flits held in the tiles
are lost, and software must write every context again. Before STATUS[31]
returns to 1, bits of STATUS[16:0] can also be set by the reset itself.

Ports and apb_presetn
---------------------

While apb_presetn is low, apb_pready, apb_pslverr, apb_irq and apb_prdata are 0
and no transfer is accepted. A transfer may start with its setup phase in the
first pclk cycle after apb_presetn is sampled high, and it is accepted. After
the reset CTX_DATA, CTX_CMD, STATUS and IRQ_EN read their reset values, except
STATUS[31], which follows the clk_net side, and CTX_CMD[9].

The clk_net ports are not affected, and contexts and traffic go on. A transfer
in progress at the reset is abandoned. If it was a CTX_CMD write, the clk_net
side finishes the command if it has started it, and CTX_CMD[9] reads 1 until it
has done so. A CTX_CMD write after the reset waits until then. In the first 8
pclk cycles after the reset, bits of STATUS[16:0] can also be set by the reset
itself, and an event can be lost.

Ordering and Contention
=======================

The outcome where requests meet on one group, entry or resource is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Two children send flits of one group in one cycle
     - Each tile accepts its own flit and both requests are recorded in the
       same cycle. Both flits fold into the same sweep, and the result and
       flags do not depend on which folds first (the order is free).
   * - A duplicate flit (its group is open at its tile)
     - It is dropped, its credit is returned and STATUS[k] is set. The
       episode goes on with the first flit, and its result is unchanged.
   * - A context command for a group during a sweep of that group
     - The command waits until the sweep in flight has written back, so that
       sweep completes with the op, parent group and expected mask that it
       had at issue. The next sweep uses the new context. The requests
       and the stored partial result are kept. The context SRAM write takes
       one cycle in which nothing is issued.
   * - A release and a completion notice for one group
     - The notice clears the open bit of every tile at least four cycles
       before the release reaches that tile's child port. A flit sent after
       the release starts a new episode.
   * - Parent credits at zero
     - Nothing is issued. Requests are still recorded and ready groups wait.
       When a credit arrives, issuing resumes in round-robin order after the
       last group issued. The tiles fill, and the children stop when their
       credits run out. Nothing is lost.
   * - Two APB commands
     - The second write is held by the first one's wait state, so the
       commands execute in the order written. After an APB reset that
       abandoned a command, a new command waits until CTX_CMD[9] = 0.
   * - A release while a command waits for the release map
     - The link returns no release credit while a command is in progress.
       A lookup has priority over the command's map access, and the command
       takes the map in the first cycle without a lookup. Each release uses
       the map as it is at its lookup, so one credited before the command may
       see the old or the new entry. A release of a parent group that the
       command keeps is never dropped. No release is lost.
   * - A blocked tile and a full request in one cycle, for one group
     - The group is issued once. The sweep completes if every expected child
       has been folded, otherwise it writes back a partial result.
   * - A blocked tile and a full request in one cycle, for two groups
     - Both groups are ready, and the round robin decides the order.
   * - A request and a completion clearing one req_mask bit in one cycle
     - The request wins and its bit stays set.
   * - A STATUS write of 1 and an event of that bit in one pclk cycle
     - The bit stays set.
   * - A flit for a group that is not enabled
     - It waits in its tile, with later flits of that child behind it. Its
       request is kept and counts once the group is enabled.
   * - A flit from a child outside the expected mask
     - It is accepted and folded, and the reduction has MISMATCH set.

Port Tile Interface
===================

The port tile (module port_tile) is hardened once and placed 16 times. Its
parameters are INGRESS_DEPTH (default 2) and FOLD_DEPTH (default 23), which the
top does not override. Every output comes straight from a register, and no path
runs from an input to an output without a register. Its port budgets are given
in the specification of the node, section 10.5.

The tile's ports are listed in the following table by edge. The facing edge
faces the child's row, the inner edge the top logic and the outer edge the next
tile outward.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 12 40

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - child_flit_valid, child_flit_data
     - in
     - 1, 288
     - facing
     - child flit
   * - child_flit_credit
     - out
     - 1
     - facing
     - child credit
   * - child_rel_valid, child_rel_data
     - out
     - 1, 288
     - facing
     - release to the child
   * - clk_net, rst_in_n
     - in
     - 1, 1
     - inner
     - clock, reset (rst_q AND init_done from the top)
   * - tile_index
     - in
     - 4
     - inner
     - tile number k, tied in the top (tiles 0 and 15 take the sweep)
   * - scan_en, scan_in, scan_out
     - in, in, out
     - 1, 2, 2
     - inner
     - two chains
   * - req_valid, req_group, req_old_valid, req_old_group, req_blocked,
       req_dup
     - out
     - 1, 6, 1, 6, 1, 1
     - inner
     - request bus (specification of the node, section 3.1)
   * - sweep_early, sweep_valid, sweep_group, sweep_op, sweep_pgroup
     - in
     - 1, 1, 6, 3, 6
     - inner
     - sweep, used by tiles 0 and 15 only, tied to 0 elsewhere
   * - vec_out_*
     - out
     - 562
     - inner
     - vector towards the top
   * - rel_in_early, rel_in_valid, rel_in_data
     - in
     - 1, 1, 288
     - inner
     - release from the top or the next tile inward
   * - note_in_valid, note_in_group
     - in
     - 1, 6
     - inner
     - completion notice
   * - vec_in_*
     - in
     - 562
     - outer
     - vector from the next tile outward, tied to 0 on tiles 0 and 15
   * - rel_out_early, rel_out_valid, rel_out_data
     - out
     - 1, 1, 288
     - outer
     - release to the next tile outward
   * - note_out_valid, note_out_group
     - out
     - 1, 6
     - outer
     - completion notice to the next tile outward

The vector bus has the fields of the following table, the same on vec_in_* and
vec_out_*.

=======  =====  ==============================================================
Field    Width  Function
=======  =====  ==============================================================
early    1      look-ahead, one cycle before valid (the sender's stage-1 valid)
valid    1      vector present
group    6      swept group
op       3      op of the context
pgroup   6      parent group, passed through
has      1      the vector holds data
fmt      2      fmt of the first contribution folded
bp       7      bp of the first contribution folded for FP32, otherwise 0
mask     16     fold mask, bit k for tile k
flags    3      [2] MISMATCH, [1] INVALID, [0] OVERFLOW
carry    4      pending INT64 carry of each pair
data     512    eight 64-bit lanes
=======  =====  ==============================================================

The cycle relations at the tile's ports are given in the following table.

============================================  ===============================
From                                          To
============================================  ===============================
child flit on child_flit_data, cycle 0        req_valid and req_group, cycle 2
vec_in_valid, cycle t                         vec_out_valid, cycle t+2
sweep_valid (tiles 0, 15), cycle t            vec_out_valid, cycle t+2
rel_in_valid, cycle t                         child_rel_valid, rel_out_valid, t+1
note_in_valid, cycle t                        note_out_valid, cycle t+1
oldest flit held in the tile                  req_old_valid, req_old_group, within two cycles
blocked rule (specification, section 3.3)     req_blocked, within two cycles
vec_in_early, sweep_early, rel_in_early       one cycle before their valid
============================================  ===============================

The tile grants its child credits after it leaves reset as section 7.2 gives
for the node. The rel_out and note_out ports of tiles 0 and 15 are left open.
