===================================================
Loudi-CTN Level-1 Combining Node: Integration Notes
===================================================

.. sectnum::

The Node in the Chip
====================

The node is a hard macro in a strip of about 1,290 um by 129 um that runs east
to west between two rows of eight core complexes. The pins of child k sit on
the die edge beside tile k, on the north edge for even children and the south
edge for odd ones. The parent link, the release link from the parent, APB, the
clocks, the resets and scan sit on the north edge above the top logic, in the
middle of the strip. The ports and their protocols are specified in the
interface specification.

Link Rules
==========

The node and its 17 neighbours (16 children and the parent) must follow the
rules below, or credits are lost or counted twice across a reset.

* rst_net_n resets the link logic of all 17 neighbours as well as the node.
* Each end grants its initial credits only after the other end is out of
  reset.
* The node grants 25 flit credits to each child and 8 release credits to the
  parent, after its initialisation pass (about 70 cycles after rst_net_n
  rises).
* The parent grants 1 to 255 flit credits, at least 28 for full rate, returns
  each in the cycle after the reduction is on its port, and sends its first
  one no earlier than the fourth cycle after rst_net_n is high. It never has
  more than 255 credits outstanding.

The credits of each link are summarised in the following table.

======================  ===========  ===========  ==========================
Link                    Granted by   Credits      First credit
======================  ===========  ===========  ==========================
child flit link         node         25 a child   about cycle 70
parent flit link        parent       1 to 255,    cycle 4 at the earliest
                                     at least 28
                                     for full
                                     rate
parent release link     node         8            about cycle 67
child release link      none         none         no flow control
======================  ===========  ===========  ==========================

For full rate a child sends its next flit no later than two cycles after a
credit, and the parent returns each flit credit in the cycle after the flit.
Slower neighbours lower the rate but lose nothing. A child accepts a release in
any cycle, and sends a group again only after it has received that group's
release.

Clocks and Resets
=================

clk_net (909 ps) and pclk (10 ns) are asynchronous to each other. rst_net_n
must be synchronous to clk_net and apb_presetn to pclk. Their minimum lengths
are given in the specification of the node, section 2.3. In shift mode both
clocks run at 100 MHz with scan_en high. scan_en, timed like every other input
in shift mode, may change from 0 to 4 ns after a clk_net edge, so the next
edge already captures with the new value. The pclk registers (scan chain 16
and the APB side) take the new value at the first pclk edge that comes 10 ns
or more after that clk_net edge, since pclk has no fixed phase to clk_net.
scan_en must be low in functional
operation, because it also opens every clock gate.

The port budgets of the node count from the mean clock arrival at its port
registers at each corner, not from the clk_net pin. The neighbours' link
registers must therefore be clocked at the node's insertion delay, from the
clk_net pin to those registers, at SS and at FF. The permitted mismatch is
20 ps at each corner. The insertion delay is given in the following table. It
comes from the routed clock tree of the released database.

=========================  ====================  ==================
Corner                     Insertion delay       Permitted mismatch
=========================  ====================  ==================
SS (0.63 V, 100 C)         not yet measured      20 ps
FF                         not yet measured      20 ps
=========================  ====================  ==================

Power
=====

The top is fed from the bump map at its M9 strap segments. The bumps of each
rail must stand 50 um apart over the whole strip, and each must land on an M9
strap segment of its rail. The node's static IR-drop limits, 2.5% in the top
and 0.5% in each tile, are signed with a source at each of those segments. They
do not include any drop in the package or above the bumps.

The SRAM power figures of the following table are estimates, because the SRAM
Liberty views are typical only.

==================  =====  ==========  =======
Macro               Count  Per macro   Total
==================  =====  ==========  =======
fakeregfile_64x64   9      1.2 mW      10.8 mW
fakeram7_64x28      2      0.5 mW      1.0 mW
==================  =====  ==========  =======

Software After Reset
====================

Software must take the steps of the following table after each reset. A
context is written by writing CTX_DATA and then the group number to CTX_CMD.
Each command must be checked for apb_pslverr, or CTX_CMD[8] read back.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Steps
   * - Both (power-on)
     - Wait until STATUS[31] reads 1. Clear STATUS by writing 0x0001FFFF.
       Write the context of every group that is used, then IRQ_EN. Only then
       let the children and the parent start.
   * - rst_net_n alone
     - The flits held in the node are lost, every group is disabled, and the
       neighbours' link logic has been reset too, so every episode in
       progress is lost. Wait until STATUS[31] reads 1, clear STATUS, and
       write the context of every group again. Then restart the episodes.
   * - apb_presetn alone
     - Contexts and traffic go on. Wait 8 pclk cycles, clear STATUS and write
       IRQ_EN again. If a context command was cut by the reset, write it
       again. It waits until the clk_net side has finished the old one.
