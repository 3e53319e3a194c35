================================================
Loudi-CTN Level-1 Combining Node: Specification
================================================

.. sectnum::

Design
======

The node is the first-level barrier and reduction node of a 256-core processor.
It serves 16 core complexes (the children). Each child sends 288-bit flits that
carry a group number and a vector of eight 32-bit or four 64-bit elements. When
every expected child of a group has contributed, the node sends one 544-bit
reduction to the level-2 node (the parent). Each release from the parent is
mapped to the node's own group and sent to all 16 children.

The node is one hard macro in ASAP7 at 1.1 GHz (909 ps). It is a strip of about
10:1 that runs east to west between two rows of eight core complexes, with about
434,000 cells and 11 SRAM macros. It is built in two levels, which are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 12 18 40 18

   * - Level
     - Module
     - Instances
     - Contents
     - Estimated cells
   * - port_tile
     - port_tile
     - 16 (u_tile_00 to u_tile_15)
     - tile_ingress, tile_fold_queue, tile_convert, tile_fold with eight
       tile_lane_alu, tile_release, tile_notice
     - 26,000 to 30,000 each
   * - ctn_node
     - ctn_node
     - 1
     - ctn_apb, ctn_cfg_sync, ctn_request, ctn_sweep, ctn_vec_capture,
       ctn_combine with ctn_combine_lane, ctn_arrival, ctn_parent_link,
       ctn_release, ctn_reset and the 11 SRAMs
     - 18,000 own, 434,000 with the tiles

Tile k serves child k. Tiles 0 to 7 stand west of the top logic and tiles 8 to
15 east of it, with tiles 0 and 15 outermost. A sweep of a group starts at both
outer ends and carries a 512-bit vector inward, two cycles per tile. Each tile
folds its oldest flit into the vector when that flit belongs to the swept group.
The top combines the west and east vectors with the partial result stored for
the group. It then either forwards the reduction to the parent or stores the
new partial result.

SRAMs, clock gates and synchronizers are instantiated only through the wrappers
ctn_ram_1r1w_64x64, ctn_ram_1p_64x28, ctn_clock_gate and ctn_sync.

Clocks, Modes and Resets
========================

Clocks and Modes
----------------

The node has two clocks, which are asynchronous to each other. They are listed
in the following table.

=========  ===========  ============  ==================================================
Clock      Period func  Period shift  Registers
=========  ===========  ============  ==================================================
clk_net    909 ps       10 ns         all tiles, sweep, combine, links, every SRAM
pclk       10 ns        10 ns         APB registers, pclk side of the command handshake
=========  ===========  ============  ==================================================

The modes are func and shift. In shift mode both clocks run at 100 MHz and
scan_en is held at 1. Setup is signed at SS (0.63 V, 100 C) and hold at SS and
FF, with 5% OCV on cells and nets. The clock uncertainty is 27 ps for setup and
8 ps for hold in both modes.

Reset Tree
----------

Both resets are synchronous and active low, and no flop has an asynchronous
reset, because the scan flops have none. rst_net_n is sampled by two register
stages in ctn_reset, and the top logic uses the second stage (rst_q). Each tile
receives rst_in_n, which is rst_q ANDed with init_done, and registers it twice
(an input stage and an internal stage) before use. apb_presetn resets every pclk
register.

When rst_q rises, ctn_reset runs an initialisation pass of 64 cycles. In each
cycle it writes zero into the arrival word of one group and invalidates one
entry of the release map. init_done rises at the end of the pass. Until then
the tiles are held in reset and return no credit, the release link returns no
credit, the arbiter issues nothing and the command engine executes nothing.

Every clock gate's enable is ORed with the registered reset of its bank, so a
gated bank receives its synchronous reset.

Minimum Reset Lengths
---------------------

The minimum length of each reset is given in the following table.

===========  ===================  ===================================================
Reset        Minimum low          Set by
===========  ===================  ===================================================
rst_net_n    8 clk_net cycles     reset stages of top and tiles, tile outputs, handshake
apb_presetn  4 pclk cycles        handshake acknowledge and event synchronizers
===========  ===================  ===================================================

The rst_net_n assertion passes two stages in ctn_reset and two in each tile, so
it reaches the tile logic 4 cycles after the pin. The tiles' registered request
and duplicate-event outputs are quiet at the top 2 cycles later. The top leaves
reset 2 cycles after the pin rises, so a pin held low for 8 cycles keeps the top
in reset for at least 4 cycles after the last request or event launched before
the reset has arrived. None of them survives into the top. The same length
clears the two-stage synchronizer on the clk_net side of the command handshake.

apb_presetn drops the command request in its first cycle. With clk_net running,
the clk_net side sees the request fall within a few clk_net cycles, finishes a
command it has already started and drops its acknowledge. Four pclk cycles let
that low level pass the two-stage pclk synchronizer before the reset ends, so
the first command after the reset never sees a stale acknowledge. The same four
cycles clear the event synchronizers and their edge detectors.

Reset of One Clock Domain Alone
-------------------------------

A reset of one domain leaves the other domain running. Its effect on each part
of the node is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - State
     - rst_net_n alone (pclk running)
     - apb_presetn alone (clk_net running)
   * - clk_net registers
     - reset
     - kept
   * - Flits in the tiles
     - lost (buffers emptied)
     - kept, traffic goes on
   * - enable, expected, req_mask of every group
     - cleared, so every group is disabled
     - kept
   * - Arrival words and release map
     - cleared by the initialisation pass
     - kept
   * - Context SRAM (u_ctx)
     - contents kept but unused, since every group is disabled
     - kept
   * - Parent credit count
     - cleared
     - kept
   * - Event toggles (clk_net side)
     - cleared
     - kept
   * - APB registers, STATUS, IRQ_EN
     - kept
     - cleared
   * - Command handshake
     - a command in flight waits and is executed after init_done, unless the
       clk_net side had executed it before the reset, which then disabled its
       group like every other
     - the transfer is abandoned. The clk_net side finishes a command it has
       started and drops its acknowledge when the request falls.

After a reset of clk_net alone, software must write every context again.
Because the clk_net link logic of all 17 neighbours is reset by the same pin, a
credit held by a child or by the parent is cleared together with the node's.

Data Flow
=========

Requests and Readiness
----------------------

A tile that accepts a flit sends a request to the top. The request bus of each
tile is registered in the tile and again in the top, one cycle later. Its
fields are listed in the following table.

=============  =====  ==============================================================
Field          Bits   Meaning
=============  =====  ==============================================================
req_valid      1      a flit was accepted in this cycle
req_group      6      group of the accepted flit
req_old_valid  1      the tile holds at least one flit
req_old_group  6      group of the oldest flit in the tile
req_blocked    1      the blocked rule holds (section 3.3)
req_dup        1      a duplicate was dropped in this cycle
=============  =====  ==============================================================

Operation, format and binary point are not sent. The vector picks them up from
the flits as it passes the tiles.

The top keeps the per-group state of the following table in flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - State
     - Rule
   * - enable[g]
     - loaded by a context command, cleared by reset
   * - expected[g][15:0]
     - loaded by a context command, cleared by reset
   * - req_mask[g][15:0]
     - Bit k is set when tile k requests g. The bits of the folded children
       are cleared when g completes, and a set wins over a clear in one cycle.
       Kept across context commands.
   * - partial[g]
     - Set when a tile reports blocked with old group g while g is not busy.
       Cleared when g is issued.
   * - busy[g]
     - set when g is chosen (I0), cleared in the write-back cycle
   * - ready[g]
     - register, enable & ~busy & (&(req_mask | ~expected) | partial)

A group is therefore ready when every expected child has requested it, or when
a blocked tile has asked for a partial sweep. Requests that arrive before a
context command are kept, so a context written after the children have sent
still sees their requests.

Arbitration and the Busy Window
-------------------------------

The arbiter is a round robin over the group numbers that starts after the last
group issued. It picks one group per cycle from those that are ready and not
busy. It picks only when a parent credit can be reserved (the credit count,
less one while a sweep is in I0, is above zero) and no context SRAM write is
due in the next cycle. Every ready group is therefore issued within 64 issues.

A group is busy from the cycle in which it is chosen (I0, cycle E-2) to its
write-back (E+20), both included. The partial sum and the arrival word of a
group are read at E+16, one cycle ahead of its captured vectors, and written at
E+20. The ready register sees the cleared busy flag in E+21, so the arbiter can
pick the group again in E+22 at the earliest. That sweep is in I0 at E+23 and
reads at E+41, 21 cycles after the write-back. Because a busy group is never chosen,
a read never meets a write of its own group and always returns the last
write-back, so no bypass or forwarding is needed. A read and a write of two
different groups in one cycle use the two ports of each 1R1W macro.

Partial Sweeps and the Blocked Rule
-----------------------------------

A tile reports blocked when its oldest flit has waited 32 cycles or more and at
least one more flit is held behind it. The wait counter restarts whenever the
oldest flit changes. A blocked report marks the oldest flit's group for a
partial sweep, which folds whatever has arrived.

The rule breaks head-of-line blocking between groups. For example, child 5
sends group 2 and then group 1, while group 2 waits for a child that itself
waits for the release of group 1. After 32 cycles tile 5 is blocked, group 2 is
swept without its missing children, and group 1 can then reach the head of tile
5. A lone barrier with one late child is never swept early, because no second
flit waits behind the oldest one.

A partial sweep writes back the arrival word and the partial sum and returns its
reserved parent credit. The stored partial sum is combined into a later sweep
only while the stored arrived mask is not zero.

Completion
----------

A sweep completes its group when (mask_new & expected) == expected. Here
mask_new is the stored arrived mask ORed with the fold masks of both vectors,
and expected is the group's expected flop, looked up at E+17 and held in the P
register. The command engine loads that flop only while the group is not busy
(section 3.7), so it is the mask of the context the sweep was issued with. On
completion the reduction goes to the parent on the reserved credit, the arrival
word is written to zero, a completion notice is sent and the bits of mask_new
are cleared in req_mask. Otherwise the arrival word and the partial sum are
written back and the reserved credit is returned.

Each tile keeps an open bit per group. It is set when the tile accepts a flit
of that group and cleared by the completion notice. A flit of a group that is
open at its tile is a duplicate. It is dropped, its credit is returned, no
request is sent and the tile raises its duplicate event. The notice leaves the
top in the cycle in which the reduction is on the parent port (E+20) and travels
outward one tile per cycle. It clears the open bit at tiles 7 and 8 in E+21 and
at tiles 0 and 15 in E+28, always ahead of any release of the group.

Child Link and Fold Queue
-------------------------

Each tile holds flits in two stores. The ingress buffer has INGRESS_DEPTH
entries and captures the child link. The fold queue has FOLD_DEPTH entries and
keeps raw flits in arrival order until they enter tile_convert, four cycles
before their fold. A flit moves from the ingress buffer to the fold queue when
the queue has room.

The tile grants CREDITS = INGRESS_DEPTH + FOLD_DEPTH credits after it leaves
reset, one per cycle. It returns one credit when a flit leaves the fold queue
for tile_convert and one when a duplicate is dropped. Credits due in one cycle
are queued and returned one per cycle. The sizes are INGRESS_DEPTH = 2 and
FOLD_DEPTH = 23, so CREDITS = 25. Section 10.1 derives them.

Parent and Release Links
------------------------

A parent credit is reserved at issue (I0). The count takes it off in I0, from
the chosen register, which keeps the pick out of the counter's input, and the
arbiter meanwhile sees the count less that credit. A completing sweep uses the
credit for the reduction, and any other sweep returns it at write-back. The
credit count is 8 bits wide. The parent must grant at least 28 credits for full
rate (section 10.2), and credits on parent_flit_credit are counted from the
fourth cycle after rst_net_n is sampled high.

The release link from the parent has 8 credits, granted after init_done. One
credit is returned for each release once it has been looked up, including a
dropped one. The release link to the children has no flow control.

Context Commands
----------------

A context command from APB is executed in clk_net by the engine in ctn_cfg_sync.
The engine first waits until the group is not busy, so a sweep in flight
always completes against the context it was issued with. It reads the
release-map entry of the new parent group and the context word of the group,
which gives the old parent group, and takes the old enable from the group's
flop. It refuses the command when another enabled group already maps the new
parent group, when the op is reserved or when the expected mask is zero. Else
it writes the context SRAM, then the release-map entry of the new parent
group, then the invalidation of the old parent group's entry when the parent
group changed, and finally loads the expected and enable flops. Writing the new
entry first means that a release of an unchanged parent group is never dropped
during the command. The arbiter issues nothing in the cycle before the context
read and in the cycles of the context read and write, three cycles in all,
because the SRAM has one port. A refused command changes nothing and holds no
issue slot.

A release lookup has priority over the engine's release-map accesses. While a
command is in progress the release link returns no credit, so the parent soon
runs out of credits, the release input register empties and the engine takes
the map in the first cycle without a lookup. A release credited before the
command uses the map as it is at its lookup. The request masks are kept
across commands, and the stored partial result of an episode in progress is
kept, so that the episode goes on under the new context. The command has taken
effect before the APB write that started it completes.

Pipelines
=========

Tile Pipeline
-------------

The path of a flit through a tile is given in the following table. Cycle 0 is
the cycle in which the flit is on the child port, k is the tile's distance from
its outer end (0 for tiles 0 and 15, 7 for tiles 7 and 8), and the sweep of the
flit's group leaves the top in cycle E.

==================================================  ===================
Step                                                Cycle
==================================================  ===================
flit captured in the ingress buffer                 1
open bit and duplicate check, request registered    2
flit in the fold queue                              2 or later
flit leaves the fold queue, credit due              E+2k-3
tile_convert stage 1 (decode, right shift)          E+2k-2
tile_convert stage 2 (left shift, sign, identity)   E+2k-1
converted head at the head of its queue             E+2k
fold stage 1 captures the vector, head folded       E+1+2k
fold stage 2 drives vec_out                         E+2+2k
==================================================  ===================

The steps from the fold queue onward are the latest that still let the head
fold. A flit usually leaves the fold queue as soon as the converted-head queue
(two entries) has room.

In fold stage 1 the head is consumed when it is valid and its group equals the
vector's group. A head of another group stays in place. The consumed head sets
MISMATCH, and leaves the data unchanged, when its op differs from the vector's
op, when its fmt is 3, or when the vector already holds data (has = 1) and the
head differs in fmt, or in bp for FP32. Otherwise the head is combined with the
vector by the op, or loaded into it when has = 0, and the vector takes has = 1
and the head's fmt and its bp for FP32, otherwise bp 0. In both cases the tile sets its own bit in the fold
mask and ORs in the head's INVALID and OVERFLOW. The outermost tiles (0 and 15) take the sweep
in place of vec_in as an empty vector with has, mask, flags, carries and data
all zero.

Top Pipeline
------------

The contention-free path through the top is given in the following table.
Cycle 0 is the cycle in which the last child's flit is on its port.

===========  ===================================================================
Cycle        Step
===========  ===================================================================
1            flit in the ingress buffer
2            request registered in the tile
3            request registered in the top
4            req_mask and ready registers updated
5 (I0)       chosen register loaded, busy set, parent credit reserved and taken
             off the count, context SRAM read issued
6 (I1)       context out (op, parent group), sweep_early to tiles 0 and 15
7 (E)        sweep register drives valid, group, op and parent group, and feeds
             the group delay line of the top
E+1          sweep captured in fold stage 1 of tiles 0 and 15
E+2+2k       vector out of the tile at distance k (k = 0 to 7)
E+16         vectors out of tiles 7 and 8, partial-sum and arrival reads issued
             from the delay line's stage 16
E+17         capture registers hold both vectors and stage A's operation, SRAM
             read data out, stage B lane controls decoded, expected flop
             looked up from stage 17
E+18         stage A register holds west op east, P register holds the stored
             partial sum, the arrival word and the expected mask
E+19         stage B register holds A op P, the merged masks and flags,
             completion, MISMATCH and the stage C controls, and the completing
             group is predecoded for the request clear
E+20 (= 27)  stage C is the parent link output register, write-back of both SRAM
             kinds, completion notice sent, busy cleared, unused credit returned
===========  ===================================================================

The capture registers (ctn_vec_capture) take every field of both vectors, and
the look-ahead of tile 7, one cycle late, so that stage A sees the same
sequence one cycle later. They also hold stage A's lane operation, decoded at
E+16 from the op and the has bits of both vectors, so that stage A starts
from registers alone. They were added at RTL freeze with the report of the
first whole sign-off run of the top (signoff-node-3) as reason: setup at SS
missed by up to 188.9 ps on 514 paths from the vector pins of tiles 7 and 8
into stage A, since the tile's own path from its vector register to the pin
(up to 282 ps), the wire into the top logic region and the 64-bit operation
with its select decoded from the op lay in one cycle. The reduction reaches
the parent port in cycle 27, within the 33 cycles that the requirements allow.

Stage A combines the two vectors, which always belong to the same group. An
empty side (has = 0) is ignored. A difference in fmt, or in bp for FP32, between
two sides that both hold data sets MISMATCH. Stage B combines the result with
the stored partial sum, which is used only when the stored arrived mask is not
zero. The stored has, fmt and bp come from the arrival word and are compared in
the same way. The arrival word also keeps the op of the sweep that wrote it,
and a stored partial sum under another op than the sweep's sets MISMATCH, since
its contributions' op differs from the context op. Stage B starts from
registers alone: the stage A register, the P register and one-hot operation controls held in every lane, which are decoded
at E+17 from the op, the has bits of both vectors and the stored has bit. It
also merges the masks and flags, judges completion and MISMATCH against the
expected mask and registers the controls of stage C. Stage C resolves the remaining INT64
carries, judges OVERFLOW of integer sums on completion from the stage B
register and the pending carries, converts FP32 min and max keys back to FP32
bits, forces the lanes to zero on MISMATCH and builds the parent header.

Release Path
------------

A release on the parent port in cycle 0 is captured in cycle 1, when the
release-map read is issued. The own group is known in cycle 2, and the top's
output register holds the rewritten release in cycle 3. Each tile adds one
register stage, which drives both its child port and the next tile outward.
The release is therefore on the ports of children 7 and 8 in cycle 4 and on the
ports of children 0 and 15 in cycle 11.

Number Formats and Operations
=============================

Lanes
-----

Every contribution is converted to eight 64-bit lanes, as given in the
following table. The bit fields of the flits are specified in the interface
specification, section 3.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Format and operation
     - Lane contents
   * - INT32, every op
     - lane k is element k, sign-extended
   * - INT64, every op
     - lane 2j is element j and lane 2j+1 its sign extension
   * - FP32 ADD
     - lane k is round_half_even(x * 2^bp) as a 64-bit two's-complement
       fixed-point value
   * - FP32 MIN, MAX
     - lane k is the total-order key of element k, sign-extended
   * - FP32 AND, OR, XOR
     - lane k is the raw 32 bits of element k, sign-extended as INT32

The total-order key is x XOR (x[31] ? 0x7FFFFFFF : 0), read as a signed 32-bit
number. It places -inf lowest and +inf highest, with -0 below +0. Bitwise
operations work on all 64 bits of a lane. MIN and MAX compare lanes as signed
64-bit numbers, which gives the right INT64 result on each low lane and keeps
each high lane the sign extension of its low lane.

Results
-------

A reduction combines the contributions of every child in the arrived mask by the
group's op, and its result does not depend on the order of arrival. The parent
lanes are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Format and operation
     - Parent lane contents
   * - INT32 ADD
     - exact 64-bit sum of each lane
   * - INT64 ADD
     - exact 128-bit sum of each pair, lane 2j low and lane 2j+1 high
   * - FP32 ADD
     - exact 64-bit sum of the fixed-point values at bp
   * - FP32 MIN, MAX
     - FP32 bits of the result in [31:0], zero in [63:32]
   * - every other case
     - lane-wise result of the op

Consumers of an integer sum take the low 32 or 64 bits as the wrapping sum. An
FP32 sum cannot wrap, because each of the 256 addends of the whole tree is below
2^55.

Empty Vectors and Identities
----------------------------

Every vector starts empty (has = 0), and the first contribution folded into it
is loaded rather than combined. The top ignores an empty side, and uses the
stored partial sum only when the stored arrived mask is not zero. No identity
value is therefore needed to seed a vector. The identities of the following
table are used only for an FP32 NaN in MIN or MAX, which contributes the
identity of its op.

=========  ================================  =======================================
Op         Identity                          Used for
=========  ================================  =======================================
ADD        0                                 not used
MIN        key of +inf (0x7F800000)          FP32 NaN in MIN
MAX        key of -inf (0x807FFFFF)          FP32 NaN in MAX, sign-extended
AND        all ones                          not used
OR, XOR    0                                 not used
=========  ================================  =======================================

An FP32 MIN or MAX in which every element of a lane is NaN therefore gives +inf
or -inf, with INVALID set.

FP32 Conversion
---------------

A normal FP32 value is m * 2^(e-150), with m the 24-bit significand. It is
shifted by s = e - 150 + bp, with round-half-even when s is negative. A
subnormal uses m = fraction and e = 1, and zero converts to zero. The magnitude
reaches 2^55 exactly when s >= 32 for a normal number. Such an element sets
OVERFLOW and contributes 0, and NaN or infinity sets INVALID and contributes 0.

tile_convert stores the magnitude XOR a sign mask, and a sign bit per lane that
serves as the adder's carry-in. One's complement plus the carry-in forms the
two's complement, so each fold is a single 64-bit add. A tile that loads an
FP32 ADD contribution adds 0 with carry-in equal to the sign.

INT64 Carries
-------------

An INT64 pair is added as one 128-bit number. In each tile the low lane adds
with carry-out, and that carry is kept as a pending carry of the pair
(carry[j]) and added into the high lane in the next tile. When a tile loads a
vector, the pending carries are zero. Stage A adds the low lanes of both sides
(carry cA) and the high lanes with the west pending carry. Stage B adds the
stored partial sum to the low lanes (carry cB) and to the high lanes with cA.
Stage C adds the east pending carry and cB to the high lanes, so the stored and
the forwarded sums are exact.

Flags and Their Outcomes
------------------------

The flags of a reduction and their outcomes are given in the following table.
Each flag is the OR over every contribution, or a property of the exact sum, so
it does not depend on arrival order.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Flag
     - Set when
     - Outcome
   * - OVERFLOW
     - FP32 ADD: an element's magnitude reaches 2^55. INT32 ADD: a lane's
       exact sum is outside [-2^31, 2^31-1]. INT64 ADD: a pair's exact sum is
       outside the INT64 range.
     - FP32: the element contributes 0. Integer: the exact sum is still sent.
   * - INVALID
     - an FP32 element is NaN in ADD or MIN or MAX, or infinite in ADD
     - ADD: the element contributes 0. MIN, MAX: a NaN contributes the identity.
   * - MISMATCH
     - a contribution's op differs from the context op, or its fmt is 3, or
       two contributions differ in fmt, or in bp for FP32, or a child outside
       the expected mask contributed
     - all 512 lane bits are forced to zero, and fmt and bp in the parent
       header are zero. OVERFLOW and INVALID are still reported.

For INT32 and INT64 the bp field of the contributions is not compared, and the
parent header carries bp = 0.

Memories
========

All SRAMs stand in the top and are clocked by clk_net. Both kinds read
synchronously, with data valid only in the cycle after the read. A 1R1W macro
has a read port and a write port, and a 1P macro has one port for both. They
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 28 34 22

   * - Instances
     - Wrapper and macro
     - Word
     - Access
   * - u_psum_0 to u_psum_7
     - ctn_ram_1r1w_64x64, fakeregfile_64x64
     - lane k of the group's partial sum in bank k
     - read port at E+16, data into the P register at E+17. Write port at
       E+20.
   * - u_arrival
     - ctn_ram_1r1w_64x64, fakeregfile_64x64
     - arrival word
     - read port at E+16, data into the P register at E+17. Write port at
       E+20 and in the initialisation pass.
   * - u_ctx
     - ctn_ram_1p_64x28, fakeram7_64x28
     - context of group g
     - read at I0, written by a context command, never both in one cycle
   * - u_relmap
     - ctn_ram_1p_64x28, fakeram7_64x28
     - own group for parent group p
     - read per release, written by a context command, invalidated by the
       initialisation pass

The write mask of each 1R1W macro is tied high. The shipped models of both
macros are wrong or empty, so the project uses its own behavioural models. The
fields of each word are given in the following table.

==========  ========  ==================================================
Word        Bits      Field
==========  ========  ==================================================
arrival     [15:0]    arrived mask
arrival     [16]      OVERFLOW
arrival     [17]      INVALID
arrival     [18]      MISMATCH
arrival     [19]      has
arrival     [21:20]   fmt
arrival     [28:22]   bp
arrival     [31:29]   op of the sweep that wrote it
arrival     [63:32]   zero
context     [15:0]    expected mask
context     [18:16]   op
context     [24:19]   parent group
context     [25]      enable
context     [27:26]   zero
relmap      [5:0]     own group
relmap      [6]       valid
relmap      [27:7]    zero
==========  ========  ==================================================

Floorplan
=========

Outline
-------

The first outline follows from the estimates in the following table. The
outline is fixed from the measured cell area at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Tile
     - Top logic region
   * - Cells
     - 26,000 to 30,000
     - 18,000 and about 3,900 hold buffers
   * - Cell area
     - about 4,500 um2
     - about 3,000 um2 and 2,280 um2 of SRAMs
   * - Area at 52% utilisation
     - about 8,650 um2
     - about 10,200 um2
   * - Size
     - about 69 um by 125 um
     - about 82 um by 125 um

Most of a tile's flops are in the fold queue (20 entries of 288 bits). There
are 16 channels, seven between the tiles of each side and one between each side
and the top logic. With channels of 6 um (10 um at most) and edge margins of
2 um, the strip is about 1,290 um by 129 um (16 x 69 + 82 + 16 x 6 + 4 um wide),
which is 10:1. The tile height is a whole number of row pairs (0.54 um) so that
flipped copies stay on the row grid. The tiles sit 2 um inside the north and
south die edges, which leaves rows for the port buffers between each die pin
and its tile pin.

Tile Orientation
----------------

Each tile faces its child row and turns its inner edge to the top logic. The
orientations are given in the following table.

=======  ================  ===========  ===========
Side     Tiles             Even tiles   Odd tiles
=======  ================  ===========  ===========
west     0 to 7            R0 (north)   MX (south)
east     8 to 15           MY (north)   R180 (south)
=======  ================  ===========  ===========

A chained bus enters a tile on its outer edge at height y and leaves on its
inner edge at height H - y. A tile and its flipped neighbour are therefore
connected straight across the channel.

Top Logic Region
----------------

The parent, release and APB interfaces sit along the north edge of the top
logic region. The combine lanes are in the middle, with the west and east
vectors entering from the sides. The SRAMs are placed in the southern half.

Global placement pulls the registers that take the tiles' request and
release buses part of the way towards their tiles, since their inputs come
from far along the strip. After global placement, every register standing
more than 20 um outside the top logic is moved to the centre of the cells
that it drives (flow/ctn_node/gather.tcl), so the long wire lies ahead of
it and is buffered within the tile's output budget. A fence around the
whole netlist was tried and stalled the placer (runs node-4 and node-5).

A 1R1W macro is 8.36 um by 28 um with every signal pin on one long side (M4).
The nine stand upright in mirrored pairs, in two rows, so that the pin sides of
each pair face a shared channel of about 10 um. Partial-sum banks 0 to 3 stand
west of the centre and 4 to 7 east of it, with the arrival SRAM in the centre.
The two 64x28 macros (14.63 um by 6 um) stand beside the sweep logic. Each SRAM
input needs about 50 ps of hold at every corner, about five buffers, which are
placed in the channels and counted in the top's area above.

Pins
----

The pins of each edge are counted in the following table. Pins on a north or
south edge use the vertical layers (M5 at 48 nm pitch, M7 at 64 nm), and pins
on a tile's inner or outer edge use M4 (48 nm).

==================================  =====  ========  ===================================
Edge                                Pins   Length    Layers
==================================  =====  ========  ===================================
die edge beside each tile (child)   579    69 um     M5, every second track
north edge of the top logic         957    82 um     M5 and M7, every second track
tile facing edge (child link)       579    69 um     M5, every second track
tile inner edge                     903    125 um    M4, every second track
tile outer edge                     859    125 um    M4, every second track
==================================  =====  ========  ===================================

The north edge of the top logic carries the parent flit link (546), the parent
release link (290), APB (83), the clocks and rst_net_n (3) and scan (35).

Routing Layers
--------------

The tiles route on M1 to M5 and the top on M1 to M7. The request and sweep
buses run east and west over the tiles on M6, which is horizontal. M7 is used
only for drops and repeaters in the channels. M8 and M9 carry power only.

Clocking, Scan and Clock Gating
===============================

Clock Tree
----------

clk_net enters on the north edge above the top logic. A balanced binary tree of
four levels runs along the strip, with its buffers in the channels, and reaches
the clock pin of every tile at the same delay. The top's own registers hang on
a branch whose delay equals a tile branch plus the tile's internal insertion
delay, taken from the tile's timing view. The SRAM clock pins are on that
register tree, not on a separate macro tree. Every port register of the node is
then clocked at about the same time, which is the reference of the port
budgets (section 10.4). pclk has a small tree of its own for the APB registers
and synchronizers.

Inside a tile, the tree builder makes one tree below each clock gate and
balances the gates' outputs, but not the depth of the subtrees below them.
After the tree, each gate whose registers are early gets delay buffers in
front of its clock pin until the mean latency of its registers is within one
buffer delay of the latest branch (flow/common/balance_gates.tcl). The
ingress gates are the one exception and are left early on purpose (useful
skew). The ingress registers take the child flits with a hold budget of
-20 ps, and the input ports needed about 1,900 hold buffers, crowded at the
child pins, when they were balanced with the rest. Left about 30 ps before
the latest branch, they brought the tile's hold buffers from 2,050 to 1,609
and cleared the global-route overflow at the child pins (run tile-6). The
child data inputs still take about three hold buffers each at FF.

At the top, the same balancing leaves two gates early on purpose: that of
stage A's operation copies (rtl-8) and the capture gate of the west and
east data, since both launch stage A's longest paths, while the tiles'
paths into the capture registers have setup margin for the hold buffers
that this costs (run node-23). Each SRAM hangs from its own buffer on the
register tree, at the level (the leaf's input or up to two levels above)
and size that bring its clock pins nearest the registers' mean at SS; the
wires are estimated again after every size tried, because a swap of master
drops the cell's estimated wires. Where that level's net also clocks
registers, the SRAM buffer takes its clock from a twin of the net's driver
instead, so that the SRAMs' long wires load no register's clock: on
node-22 they had made the 466 ungated registers 65 ps late once routed.
node-23 gave all SRAM buffers one twin, whose routed net clocked the SRAMs
42 ps late at SS and 78 ps at FF; each buffer now has a twin of its own
(run node-24). Scan flops that start a path within 30 ps of failing after
the tree take the strongest scan flop, SDFHx4. The routed trunk does not follow its estimate: its long
nets leave the trunk's row for tracks over the tiles, and the tile pins
spread by 70 to 140 ps where the tree stage balanced them within 3 ps
(runs node-19 and node-20). The ECO stage therefore trims the trunk, the
branch pads and the SRAM clock buffers by threshold voltage on the
extracted layout (flow/ctn_node/trunk_trim.tcl), which changes no wire. A
trunk routed before the signal nets is the open remedy.

The scan chains are stitched by clock branch. The branches are taken in
order of their centres and the flops of each in order of location, so
neighbours in a chain share a clock gate and most of its tree. That keeps
the derated skew between them, and the hold buffers that it costs, small.

Scan
----

The node uses full scan with mux-D flops. Each tile has two chains, and the
node has 17 top-level chains. Chain k (0 to 15) runs through chain 0 and chain
1 of tile k and then a segment of the top's clk_net flops. Chain 16 holds the
pclk flops. No chain crosses clocks, and no chain ends on the first stage of a
synchronizer. The RTL declares the scan ports and ties scan_out low, and the
flow stitches the chains by location.

Clock Gating
------------

Clock gates are instantiated in the RTL through ctn_clock_gate (an ICG cell)
with scan_en on its test enable. Every register bank with a valid or an enable
is gated, aiming at more than 95% of the flops against a target of 90%. Each
gate enable comes from a register in the same tile or from a look-ahead valid
(vec_in_early, sweep_early, rel_in_early), so late request and sweep signals
never drive a gate directly.

The ingress entries are the one exception. They are gated by child_flit_valid
ANDed with their bit of the registered write pointer. After the 364 ps input
delay this leaves about 420 ps for the clock-gating check, because the gate sits
earlier in the clock tree than the flops that define the port budget.

Power Grid
==========

The grid has M1 and M2 rails, M5 straps in the tiles (their supply pins) and in
the top logic (over the SRAMs too), and M8 and M9 straps across the whole strip
with via stacks down to M5. The top is fed at the M9 strap segments from a bump
map with the bumps of each rail 50 um apart.

At about 1.5 W/mm2 over the strip, a grid fed in this way drops about 1.3%,
and a tile's own grid drops about 0.2%. The static limit of 3% per rail is
therefore shared as 0.5% for the tile and 2.5% for the top.

Sizes and Margins
=================

Fold Queue and Child Credits
----------------------------

The credit loop is longest at the innermost tiles (7 and 8). A flit on their
port in cycle 0 is folded in cycle 22 (E+15, with E = 7). The converter takes a
head from the fold queue two cycles before its fold, so the flit leaves the
fold queue in cycle 20 at the latest and its credit is on the port in cycle 21.
A child needs two cycles from a credit to its next flit, so the credit carries
a new flit in cycle 23. Each credit is therefore busy for 23 cycles, and a child
that sends one flit per cycle needs 23 credits when all children send in step.

FOLD_DEPTH covers this loop and INGRESS_DEPTH covers drift between children.
FOLD_DEPTH is therefore 23. When a child is d groups ahead of the slowest child
of its groups, its flits wait d cycles longer and it needs 23 + d credits, so
INGRESS_DEPTH entries allow about INGRESS_DEPTH groups of drift at full rate.
INGRESS_DEPTH was chosen from the first synthesis of the tile (Measured Results),
which gave 39,187 cells at INGRESS_DEPTH = 4 and FOLD_DEPTH = 20. Every depth
from 2 to 6 lies above the 26,000 cells aimed at, so the nearest, 2, was
chosen. CREDITS = INGRESS_DEPTH + FOLD_DEPTH = 25, which allows two groups of
drift at the innermost tiles, as the requirements accept for a depth of 2. The
ingress buffer and the fold queue together hold every flit whose credit is
still out, so neither can overflow. The bench's workload run measured 1,000
reductions per 1,000 cycles with these sizes.

Tiles nearer the outer ends fold earlier, so their loop is shorter and they
allow more drift.

Parent and Release Credits
--------------------------

A parent credit is reserved at I0 (cycle 5) and spent when the reduction is on
the port (cycle 27). The parent returns the credit in the cycle after it
receives the flit, the node registers it and counts it, and the arbiter can
reserve it again two cycles later. Before the capture registers of the vectors
(Top Pipeline), the workload run of the bench measured one issue every 25
cycles for each credit (the rate was 920 per 1,000 cycles with 23 credits, 960
with 24 and 1,000 with 25). The capture registers add one cycle to the loop,
so a credit serves one issue every 26 cycles, and the parent must grant at
least 28 credits, which leaves two credits of margin; the workload run at 28
credits measured 1,000 reductions per 1,000 cycles with them. With fewer, the
issue rate falls to about credits/26 per cycle.

A release credit is returned in the cycle after the release is looked up, which
is the cycle after it is taken in unless a command holds the release map. With
a parent that sends two cycles after a credit, as a child does, the loop is 5
cycles. The release path never stalls, so the node grants 8 release credits,
which carry one release per cycle with margin.

Latency
-------

The contention-free latencies are given in the following table.

=============================================  =========  ============
Path                                           Cycles     Limit
=============================================  =========  ============
last child flit on its port to parent port     27         33
parent release to all 16 child ports           11         12
=============================================  =========  ============

The reduction path leaves 6 cycles for stages that timing closure may need. The
release path has one spare cycle, so no stage can be added to it.

Clock Reference of the Node's Port Budgets
------------------------------------------

The node's port budgets count from the mean clock arrival at its port
registers, at each corner, and not from the clk_net pin. The registers of the
neighbours (the children and the parent) must be clocked at that arrival, to
within 20 ps at SS and at FF. The port constraints include this mismatch: each
minimum input and output delay is -20 ps, and each maximum delay is the budget
plus 20 ps. The insertion delay that the neighbours must match comes from the
routed tree at each corner.

Inputs whose paths are short and whose capture registers stand away from the
mean lie in a narrow window: the parent release inputs need delay for hold at
FF (minimum -20 ps) and have little to spare for setup at SS (maximum 520 ps).
Each RVT BUFx2 added for hold gives 11.2 ps at FF for 28.3 ps at SS (2.5 to
1); an SLVT BUFx2 gives 8.5 ps for 15.2 ps (1.8 to 1), read on node-24
(signoff-node24p). The same ratio works against hold when setup repair
turns cells to SLVT: on node-24 the ECO stage's threshold-voltage swaps
turned the tree stage's RVT hold buffers on these inputs to SLVT and took
their hold at FF from +9.3 ps to -21.0 ps. The ECO stage therefore swaps
a cell with less than 30 ps of hold slack only one per failing path and
round (ECO_VT_HOLD_ROOM; node-24e: hold met at SS and TT, 222 endpoints
short at FF in place of 336). A hold repair with buffers on the routed top
(flow/ctn_node/hold_eco.tcl, SLVT buffers) needed 1,130 buffers along the
parent pins, which took the top logic region past what it can route
(node-25); the figures are in runs/.

Port Tile Budgets
-----------------

The port tile is signed off alone, so its ports get budgets of their own. They
count from the mean clock arrival at the tile's port registers, which the
balanced tree makes equal in every tile and in the top. Every tile output comes
straight from a register and every input goes into a register. Of the 909 ps
cycle, 882 ps remain after the uncertainty. The budgets are given in the
following table, and the tile's SDC repeats the derivation.

.. list-table::
   :header-rows: 1
   :widths: 30 11 11 48

   * - Ports
     - Input
     - Output
     - Derivation
   * - child_flit_valid, child_flit_data
     - 480 ps
     -
     - the node's 364 ps, the neighbours' clock mismatch of 20 ps, and the
       83 ps of setup at SS that the top's own path takes (see below),
       with 13 ps of margin
   * - child_flit_credit, child_rel_*
     -
     - 384 ps
     - the node's 364 ps and the neighbours' clock mismatch of 20 ps
   * - vec_*, rel_*, note_* (chained)
     - 482 ps
     - 482 ps
     - tile to tile across one channel of 10 um at most: 25 ps of wire and a
       repeater, 57 ps of skew and derate between neighbouring branches, and
       400 ps inside each tile, so 882 - 400 = 482 ps outside
   * - req_*, sweep_*, rst_in_n
     - 510 ps
     - 510 ps
     - up to eight tiles (about 600 um) of M6 with repeaters: 350 ps of wire,
       100 ps for the register end in the top and 60 ps of skew and derate
   * - tile_index
     - 100 ps
     -
     - tied in the top beside the pin, never switches
   * - scan_in, scan_out
     - 510 ps
     - 510 ps
     - idle while scan_en is low, so the strip budget keeps them timed; 4 ns
       in shift mode, as at the node's pins

The minimum input and output delay is -20 ps on the child ports, but -75 ps
on child_flit_valid, and 0 on every other port.

The first budgets gave the child inputs the node's own 384 ps, on the view
that the tile pins sit 2 um from the die pins with only the port buffers
between. The top's clock paths are long, though (about 780 ps to its
registers at SS), and the 5% derates count on the whole of them, since the
budgets' reference register shares no credited clock path with a tile's
clock pin. Measured on node-24n against tile-11 (signoff-node24n,
signoff-tile-6): child_flit_valid had +60.1 ps of setup at SS in the tile
and -22.7 ps at the top (tile 8), so the top's path takes 83 ps of each
child input's setup; the child data inputs lost 13 to 51 ps of hold at FF
(36 ps at the median) between the tile and the top. child_flit_valid is the
one child input that missed setup at SS and hold at FF together at the top:
it feeds the ingress clock gates, which sit early in the tree on purpose,
and the tree stage's hold buffer stood ahead of its fan-out, on the gates'
setup paths too. Its hold delay therefore stays in the tile, on the
branches that need it (flow/port_tile/eco_valid.tcl in the tile's ECO
stage), against a minimum of -75 ps (-20 - 51 - 4 of margin). The data
inputs keep -20 ps: they have 75 ps or more of setup in hand at the top,
whose own hold repair gives them their delay at FF.

Decisions and Model Findings
============================

Design Decisions
----------------

The following decisions depart from the architecture plan. Each is listed with
its reason.

#. Format and binary point are not part of the context. Each contribution
   carries its own, the vector keeps those of the first contribution it folds,
   and any difference sets MISMATCH and forces the result to zero. A group
   configured once can then carry FP32 at one binary point in one episode and
   at another, or another format, in the next. The context holds only the
   expected mask, the op, the parent group and the enable.
#. The arbiter is a round robin that starts after the last group issued,
   instead of oldest first. Every ready group is reached within 64 issues, so
   incomplete groups that become ready again after each busy window cannot
   starve the group that blocks them.
#. rst_net_n also resets the link logic of all 17 neighbours, the tiles grant
   their initial credits only after init_done, and parent credits are counted
   from the fourth cycle after the reset. A credit granted across a reset
   boundary can otherwise be lost or counted twice.
#. A tile is blocked only when another flit waits behind its oldest one, and
   requests are kept across context commands. A lone barrier with a late child
   then completes 27 cycles after that child's flit, instead of about 41
   cycles behind a partial sweep. A context written after the requests still
   sees them.
#. The credits cover the ingress buffer and the fold queue together and return
   when a flit leaves the fold queue. A credit returned when its flit entered
   the fold queue served one flit every four cycles, so only an ingress depth
   of 4 or more reached full rate, with no margin for a slower child. The
   sizes of section 10.1 cover the longer loop with margin.
#. Vectors start empty and the first contribution is loaded, so no identity
   seeds are needed and the sweep carries no fmt or bp.
#. The release map is the second 64x28 SRAM, indexed by the parent group, in
   place of a table of flops. Without fmt and bp the context fits one 28-bit
   word, so the second macro is free. The command engine in clk_net refuses a
   second enabled group with the same parent group, because only it can read
   the map that the check needs.
#. The top combine has three stages (A, B and C), and the sweep register adds
   one cycle, so E = 7. The sweep starts from a register because its wires run
   to both ends of the strip, and the third combine stage takes the last INT64
   carries and the FP32 key conversion. The partial-sum and arrival SRAMs are
   read one cycle ahead of the vectors, with the group taken from a delay line
   in the top, and their read data is registered in the P
   register. Stage B judges completion, and the controls of stages B and C are
   decoded one cycle ahead into registers. The first placed top (node-1)
   missed setup at SS by 729 ps on the 1,574 ps path from the arrival SRAM's
   read data through stage B, because the SRAM's access time, the decision
   whether the stored partial is used and the 64-bit add lay in one cycle. The
   same change predecodes the completing group for the request clear and takes
   the reserved parent credit off the count in I0. It adds 753 flops (counted
   in the RTL), and the reduction still reached the parent port in cycle 26;
   the capture registers of the vectors (Top Pipeline) later made it 27.
#. The request bus carries no op, fmt or bp. They reach the top with the
   vector, which keeps each request bus at 16 wires.

Model Findings
--------------

Two Murphi models check the protocol before and alongside the RTL, at three
children, two groups and an ingress depth of 2, the smallest size at which
requests of two groups collide (make model). The protocol model holds the
child flits with credits and open bits, requests, blocked reports, the
round-robin issue, the vectors on a two-tile west and a one-tile east chain,
the combine with the stored partial, completion notices, releases and
rst_net_n on every link. It checks ownership, data, order, credit
conservation and progress, and reached 7.7 million states in about 160 s. The
pipeline model holds every clk_net cycle of the pick, I0, I1, E, the arrival
and partial-sum read one cycle ahead of the captured vectors, the vector's
arrival, the capture registers, the P register, stages B and C, the ready,
busy, request and partial flops, the port of the context SRAM, the contents of
the arrival and partial-sum SRAMs, the command engine, parent credits and the
initialisation pass. It checks that no group is issued while busy, that no
read sees a stale write-back, that the P register takes the read data of its
own sweep, one access per cycle to the context SRAM and that a ready group is
picked within 64 cycles. With the capture stage it reached 4,730,441 states in
190 s on 4 threads (the pipeline target of make model; 3,704,821 states
before the capture stage). The models are also edited in thirteen places, and
every edit fails its check (make -C model mutants, 13 of 13 caught).

The models found the following, and each finding is now a rule of this
specification and a case of the bench.

#. The command engine reads the context of the group before it writes it. A
   pick in the cycle before that read put two reads on the single port of the
   context SRAM. The arbiter therefore issues nothing in the cycle before any
   access of the engine, and in the cycles of the access (section 4.7). Bench:
   context commands at random pclk phases during full-rate traffic
   (+test=errors and +test=reset_net).
#. The fold keeps the fmt and bp of the first contribution it loads, so the
   parent header depended on the arrival order. With MISMATCH set the header
   carries fmt 0 and bp 0 and an INT sum is not judged for OVERFLOW, bp is
   reported for FP32 only, and a contribution's conversion flags follow its
   own op and format. Bench: the mismatch records in two arrival orders
   (+test=formats).
#. Credits equal to the ingress depth plus the fold-queue depth are safe only
   if a full ingress buffer passes its oldest flit to the fold queue at one per
   cycle. The tile does so whenever the fold queue has room. Bench: the
   workload at full rate with every child at its credit limit.

Decisions that the models had to make, and what they leave out, are these. The
protocol model has no cycle timing, takes notices and releases to every tile
at once and leaves the 32-cycle wait of the blocked rule free. The pipeline
model shortens the inward chain to 4 cycles, so it reads the SRAMs at E+4, and
takes at most one request per cycle. With two groups a tile never holds more
than two flits, so the limit of the credit storage is not reached, and
starvation of one group by many others needs at least three groups, which the
bench covers (+test=drift). Every context of the pipeline model expects all
three children, so the engine's wait for an idle group, which keeps the
expected mask that a sweep looks up at E+17, is not checked by the model.
Neither model holds flit data, formats, release credits, the release-map port
or the pclk side.

Measured Results
================

The measured figures are given in the following table, with the estimate of
this specification. Each names the run of the table of runs that gave it.
Placed timing uses estimated placement parasitics and ideal clocks at SS.

.. list-table::
   :header-rows: 1
   :widths: 34 24 42

   * - Figure
     - Estimate
     - Measured
   * - Cells per tile, synthesized
     - 26,000 to 30,000
     - 39,187 at depths 4 and 20 (tile-1), 39,036 at 2 and 23 (tile-2)
   * - Cells of the top (own), synthesized
     - 18,000
     - 48,085 (node-1)
   * - Chosen INGRESS_DEPTH and FOLD_DEPTH
     - 4 (2 to 6) and about 22
     - 2 and 23 (section 10.1)
   * - Placed setup WNS and TNS at SS, port_tile
     - no worse than -45 ps
     - +71.7 ps and 0 (tile-2)
   * - Placed setup WNS and TNS at SS, ctn_node
     - no worse than -45 ps
     - +35.0 ps and 0 (node-19, with the capture registers of the vectors
       and stage A's operation decoded ahead), met; -183.7 ps and -9.3 ns
       (node-10); -254.8 ps and -66.8 ns with the routed tile's views
       (node-12), whose clock-to-output holds the tile's insertion delay
       against the top's ideal clock
   * - Routed tile at sign-off: setup and hold slack
     - 0 or better at SS and FF
     - +3.6 ps and +3.0 ps, 41,326 endpoints (signoff-tile-2)
   * - Routed tile: power at TT, static drop
     - drop 0.5% of the supply at most
     - 6.01 mW (1.33 mW clock), drop 0.15% (1.03 mV) (signoff-tile-2)
   * - Routed tile after the ECO stage's Vt swaps
     - slew 320 ps at most
     - setup +3.6 ps, hold +3.0 ps, one pin at 320.5 ps at FF, 6.006 mW,
       drop 0.148% (signoff-tile-4)
   * - Routed tile after the ECO stage's slew buffer, whole sign-off run
     - SIGNOFF PASS
     - SIGNOFF PASS: setup +3.0 ps, hold +3.2 ps, no slew miss, 6.007 mW,
       drop 0.148% (signoff-tile-5 on tile-11)
   * - Routed top (one router pass and the ECO stage's Vt swaps)
     - 0 or better at SS and FF; drop 2.5% at most
     - setup -188.9 ps at SS (TNS -68.04 ns), hold -106.0 ps at FF
       without repair after the tree, static drop 18.58% on VDD; whole
       run SIGNOFF OPEN, 20 checks passed (signoff-node-3); 24,908 router
       violations (node-13r1). node-19 (partial run signoff-node19p): setup
       -101.7 ps at SS, hold met at SS and -67.1 ps at FF with repair after
       the tree, static drop 2.34% on VDD and 2.81% on VSS with the grid
       over the SRAMs; 28,139 router violations
   * - Flat timing of the node with its 16 tiles
     - 0 or better
     - func SS setup -181.4 ps, hold -127.7 ps; func FF hold -106.0 ps
       (flat-1)
   * - Tile insertion delay (clock pin to registers' mean)
     - allowed for by the top's register branch
     - 270.2 ps SS, 167.8 ps FF, 204.9 ps TT (views of tile-11)
   * - Tile outline and utilization
     - 69 by 125 um, 52%
     - 87.048 by 152.28 um (84.888 for tile-2, 51.6%); 54.8% routed
       (7,238.2 um2 of cells in 13,208.7 um2 of core, check-area on
       tile-6's final layout), over the 52% bar
   * - Reductions per 1,000 cycles, latencies
     - 1,000, 27 and 11 cycles
     - 1,000, 27 and 11 (bench workload and latency runs, rtl-5)

The tile's first floorplan at the estimated outline could not be placed (a
density of 0.82 was needed), so the outline was set from the placed cell area.
The strip is therefore 1,604.2 by 156.6 um, about 10:1, and the outline is fixed
again from measured area at RTL freeze.

Outline from Measured Area
--------------------------

The areas below are measured on the final layouts of both levels (the
tile of tile-9 and the top of node-13e, own area script on 6_final.odb,
and checks/utilization.tcl). The outline that 52% utilization gives from
them is in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - port_tile
     - ctn_node (top logic region and strip)
   * - Standard-cell area
     - 7,180.7 um2 in 44,637 cells, and 57.4 um2 of taps (7,238.1 um2)
     - 7,881.1 um2 in 69,650 cells and 657.1 um2 of taps; 7,140.1 um2 of
       it in the top logic region, the rest repeaters in the channels
   * - Macro area
     - none
     - 2,282.3 um2: nine fakeregfile_64x64 (8.36 by 28 um) and two
       fakeram7_64x28 (14.63 by 6 um); the 16 tiles (13,255.7 um2 each)
   * - Area at 52%
     - 13,919.6 um2 of core
     - 16,013.3 um2 of top logic region (7,140.1 / 0.52 + 2,282.3)
   * - Outline at 52%
     - 91.73 um wide at the present core height of 151.74 um; on the
       2.16 um step that keeps every orientation's pins on the top's M4
       and M5 tracks, 93.528 by 152.28 um (14,242.4 um2 die, 51.0%)
     - region 102.6 um wide at the core height of 156.06 um; strip of 16
       tiles of 93.528 um, 16 channels of 6.264 um, the region and margins
       of 2.16 um: 1,703.6 by 156.6 um, 266,786 um2, 10.9:1

The tile's present outline (87.048 by 152.28 um) holds 54.8% after
routing; three steps of 2.16 um bring it under 52%. The top logic region
holds 43.65% at its present 119.45 um, under the bar, yet the router's first
pass left 24,908 violations there (node-13r1): the strip's buses end in it.
The 102.6 um that the bar allows is therefore an upper bound on the
utilization, not a routable width, and the next floorplan keeps the region
at least as wide as now.

RTL Freeze
----------

RTL freeze is declared at the commit that adds this section. The RTL is
unchanged since commit 93d3904 (the top) and 49a207c (the tile), and it is
the RTL of both final layouts and of their whole sign-off runs
(signoff-tile-4, signoff-node-2). From now on an RTL change needs a reason
from a report, a review or a failing test. The changes that the reports
already call for are:

* the top's setup at SS (-188.9 ps after the ECO stage, signoff-node-2):
  the capture of the tiles' lane outputs and of the reset-gated request
  bits beside the tiles, and a further stage in stage B of the combine,
  within the latency budget of 33 cycles;
* quarter-load power at 55.0% of full load against 50% (power-1): operand
  isolation of the tile's lane ALUs.

Changes after the freeze are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Capture registers of both half-vectors ahead of stage A
       (ctn_vec_capture, Top Pipeline), which makes the reduction latency
       27 cycles
     - signoff-node-3: setup at SS -188.92 ps, 514 of its 522 failing
       endpoints on paths from the vector pins of tiles 7 and 8 into stage A
       (vec_out_data 63 endpoints, worst -188.9 ps; vec_out_op 449, worst
       -165.4 ps); the other 8 are child_flit_valid input paths of -0.6 to
       -20.2 ps
   * - No reset on the blocked bits of the request capture
       (u_request.capture_blocked)
     - node-17 placed at SS: the only six setup misses, worst -166.7 ps,
       where the reset gate stood beside the tile and the reset crossed the
       strip twice; the tiles' request outputs are quiet for the last four
       cycles of the top's reset (Minimum Reset Lengths)
   * - Stage A's lane operation decoded at E+16 into the capture registers
     - node-17 after global routing (estimated parasitics): stage A missed
       setup at SS by up to 151.8 ps on 508 endpoints, and the worst path
       spent 150 ps from the captured has bit through the decode of the
       operation to the buffers that carry it to the lanes
   * - One register copy of stage A's lane operation for each lane, kept
       apart in synthesis, behind a clock gate of its own whose branch is
       left early (u_vec_capture.gen_select, u_cg_select)
     - signoff-node19p (node-19, routed): setup at SS -101.74 ps, 134 of its
       138 failing endpoints on paths from the single copy
       (u_vec_capture.select_q) into stage A; the worst path's data took
       904.5 ps, 211 ps of it in the copy's fan-out to the eight lanes, and
       its gated branch stood 113.5 ps after the lane gates
   * - The subtract bit of stage A's operation (MIN or MAX) decoded at
       E+16 into four register copies for each lane, one for each 16 bits
       of the east operand (u_vec_capture.gen_select[k].gen_compare)
     - signoff-node20p (node-20, rtl-8, routed): setup at SS -105.18 ps,
       105 of its 116 failing endpoints on paths from the lane copies into
       stage A; from a copy's output, the decode of the subtract bit and its
       fan-out to the lane's 64 bits took 298 ps to the first XOR, and the
       data 928.7 ps
   * - The op of the sweep that stored a partial sum kept in the arrival
       word, and MISMATCH in stage B when a stored partial meets a sweep of
       another op (Top Pipeline)
     - a failing case of the bench (+test=errors, stored_op_case): a
       partial sum stored under MIN, the context op then changed to ADD,
       and the completing sweep added the stored MIN contribution without
       MISMATCH, against the interface specification's Context Commands
       and Flags and Their Outcomes
   * - No write strobe of an access phase at a pclk edge that samples
       apb_presetn low (ctn_apb)
     - a failing case of the bench (+test=reset_apb): a CTX_CMD write cut
       by apb_presetn between its setup and access phases ran the command
       on the group that pwdata named in the first reset cycle, against the
       interface specification's Ports and apb_presetn
