.. ===========================================================================
.. scan_stitch.rst : scan chains stitched after global placement
.. ===========================================================================

================================
Run record: scan stitching
================================

1 Runs
======

Scan chains are stitched by ``flow/scan_stitch.tcl`` in the hook ahead of
``repair_design`` (``PRE_RESIZE_TCL``), on the globally placed database. The
7,818 scan flops are sorted along a Hilbert curve over the die, the 7,678
``clk`` flops are cut into 15 runs that differ by one flop at most, and the 140
``pclk`` flops form chain 15. No synchronizer or reset synchronizer first stage
ends a chain. The chains found after the tree and hold repair are given in the
following table, traced from each ``scan_in`` pin through buffers to its
``scan_out`` pin.

======= ======= ======= ============== =====================================
Chain   Clock   Flops   Length (um)    Last flop
======= ======= ======= ============== =====================================
0       clk     512     9,189          profile/entry[627]
1       clk     512     8,628          profile/entry[757]
2       clk     512     9,246          profile/entry[437]
3       clk     512     10,157         interpolator/refine_valid
4       clk     512     8,620          reformer/guard_count[4]
5       clk     512     8,710          lane[5].correlator/ending_base[1]
6       clk     512     10,659         reformer/odd_ring[79]
7       clk     512     10,359         lane[3].correlator/walk_lag[4]
8       clk     512     9,483          lane[3].correlator/walk_lag[5]
9       clk     512     11,976         reformer/bank_sample[1].current_word[11]
10      clk     512     9,456          reformer/parity_pipe[0]
11      clk     512     12,810         lane[0].correlator/shift[4]
12      clk     512     10,238         lane[5].correlator/mac[0].unit/sum[15]
13      clk     511     11,047         bank[6].store/gather_data[6]
14      clk     511     9,997          bank[7].store/read_data[16]
15      pclk    140     2,795          crossing/apb_frame_errors[5]
======= ======= ======= ============== =====================================

Length is the sum of the Manhattan distances between consecutive flops at
global placement, about 19 um a hop. The hops through the port buffers are
left out.

2 Diagnosis
===========

In the first run every scan flop's ``SCE`` pin joined the scan enable net, and
``repair_design`` built the fanout tree. It used ``sg13g2_buf_1`` cells with
slews up to 1.85 ns, and after resizing the block missed setup by 2.2 ns on
7,113 endpoints, all of them scan enable pins:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: crossing/config_hold_threshold[14]$_DFFE_PP_
      3.48    3.48 ^ input external delay
      1.85    1.39    5.92 ^ fanout15650/X (sg13g2_buf_1)
                     -0.85   slack (VIOLATED)
   worst slack max -2.22
   tns max -6025.95

The flow's SDC leaves ``scan_en`` free at the functional period so that shift
paths get hold repair, so the enable has 4.5 ns from its 40% input budget to
the flops.

3 Fix
=====

The stitching script now builds the enable tree itself. The ``SCE`` pins are
split in halves across the longer side of their box until each group holds 8
pins, a ``sg13g2_buf_4`` is placed at the centre of each group, and the same is
repeated with ``sg13g2_buf_8`` cells on the buffers until 4 or fewer remain at
the port buffer. This gives 4 levels, and ``repair_design`` then only repeats
the long upper nets.

4 Figures
=========

The figures before and after the fix are given in the following table (slow
corner, ideal clocks, placement parasitics, after ``repair_design``).

============================== ============== ==============
Figure                         First run      Enable tree
============================== ============== ==============
Setup worst slack (ns)         -2.22          +0.62
Setup TNS (ns)                 -6,025.95      0.00
Setup violations               7,113          0
Buffers added by repair_design 1,561          170
============================== ============== ==============

After detailed placement the worst setup slack was +0.65 ns, against +1.25 ns
before stitching. The worst path is still the scan enable, which sign-off holds
constant in ``func`` and times at 40 ns in ``shift``.

5 Open
======

One fanout violation remains at placement
(``lane[6].correlator/valid_capture``, 9 loads against 8), because the chain
adds a load to a flop output that already drove 8. The chains are not yet
flushed in simulation on the routed netlist.
