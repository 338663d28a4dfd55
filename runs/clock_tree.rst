.. ===========================================================================
.. clock_tree.rst : clock tree, SRAM clock balance and repair
.. ===========================================================================

====================================
Run record: clock tree and repair
====================================

1 Runs
======

The tree is built by ``clock_tree_synthesis`` with leaf clusters of 8 sinks
within 60 um and a buffer every 100 um on the trunks. ``flow/cts_repair.tcl``
then reads the SDC again with ``::clock_tree_built`` set, moves the SRAM clock
pins (``flow/clock_balance.tcl``), repairs setup and hold with a hold margin
of 0.04 ns and legalises. The tool built one register tree and one macro tree
for ``clk``, as its own lines show:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 18 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 4772 sinks.
   [INFO CTS-0010]  Clock net "reformer/sum_clk" has 1370 sinks.
   [INFO CTS-0010]  Clock net "pclk" has 140 sinks.
   [INFO CTS-0019]  Total number of sinks after clustering: 663.

The 18 macro sinks are the nine SRAM clock pins and the nine clock gates, so
the gated lane and reformer registers hang below the macro tree.

2 SRAM clock pins
=================

On the macro tree the south leg's banks and the beamsum SRAM were clocked up
to 0.22 ns after the registers that capture their read data, which takes that
much from the bank read path. ``balance_sram_clocks`` moves such a pin one
level up its tree while the parent net stays within the fanout limit of 8,
and delays a pin that leads by more than 0.20 ns with a buffer. The offsets
(SRAM clock less the mean of its 32 capture registers, slow corner, placement
parasitics) are given in the following table.

==================== =========== =========== =========
SRAM                 Before (ns) After (ns)  Changes
==================== =========== =========== =========
bank[0]              -0.112      -0.112      0
bank[1]              -0.166      -0.166      0
bank[2]              -0.059      -0.059      0
bank[3]              -0.025      -0.025      0
bank[4]              +0.172      -0.046      2
bank[5]              +0.065      -0.043      1
bank[6]              +0.189      -0.004      2
bank[7]              +0.156      -0.074      2
beamsum              +0.215      -0.078      3
==================== =========== =========== =========

3 Tree figures
==============

The arrivals at every register and SRAM clock pin, from
``scripts/clock_report.tcl`` on the tree's database with placement
parasitics, are given in the following table.

======= ======== ======= ========== ========== =========== ==========
Clock   Corner   Sinks   Min (ns)   Max (ns)   Mean (ns)   Skew (ns)
======= ======== ======= ========== ========== =========== ==========
clk     slow     7,696   2.886      3.451      3.083       0.564
clk     fast     7,696   1.357      1.856      1.504       0.500
pclk    slow     140     0.552      0.572      0.560       0.020
pclk    fast     140     0.243      0.264      0.251       0.021
======= ======== ======= ========== ========== =========== ==========

The tree holds 1,017 buffers. The insertion delay of ``clk`` comes mostly from
the repeaters on the trunks, one every 100 um across a 2.8 mm die, and the
skew from the gated branches, which the tool balances coarsely against the
free ones.

4 Repair
========

Before repair the tree step reported a worst setup slack of -0.55 ns (TNS
-3.08 ns) and 8,811 hold violations at the fast corner, most of them on
SRAM data and address inputs, whose hold time is 0.76 ns, and on scan shift
paths. After repair:

.. code-block:: text

   [INFO RSZ-0032] Inserted 3775 hold buffers.
   worst slack max 0.097
   worst slack min 0.033
   tns max 0.000

The hold buffers cover 27,644 um2, 2.5% of the 1,117,527 um2 of standard
cells (``scripts/hold_share.tcl``), against the 8% allowed. Every chain still
runs from its ``scan_in`` to its ``scan_out`` pin through the hold buffers.

5 Repair after global routing
=============================

The first run repaired again after global routing, as the stock flow does.
With global-route parasitics 252 endpoints missed hold by up to 0.38 ns, and
each hold move legalised the whole block, about 15 s an endpoint:

.. code-block:: text

   [INFO RSZ-0046] Found 252 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% |  -0.378 | -11.674 | ...
         40 |       0 |      56 |            0 |    +0.0% |  -0.313 |  -9.161 | ...

The run was stopped after 4 minutes at 40 endpoints, and the repair after
global routing is now skipped (``SKIP_INCREMENTAL_REPAIR``). What routing
leaves open is repaired on the routed database with extracted parasitics
(``flow/eco.tcl``).

6 Open
======

The skew of ``clk`` (0.56 ns) is wide for a 8.7 ns clock. A longer buffer
distance and leaf clusters that keep gated and free registers apart have not
been tried.
