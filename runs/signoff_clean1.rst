.. ===========================================================================
.. signoff_clean1.rst : make signoff from an empty build folder
.. ===========================================================================

==================================================
Run record: whole sign-off from a clean checkout
==================================================

1 Run
=====

``make signoff`` ran at commit b7816d6 in a clean checkout, with ``build/``
linked to a new, empty folder, at the pinned thread counts (8 for the flow, 12
for the sign-off). It rebuilt every stage from synthesis to GDS, the ECO stage
included, wrote the feed points of the IR check, ran the own checks and then
``signoff run signoff/aberration_corrector.toml -j 12 --record``. It took
2 h 13 min of wall time (08:04 to 10:17 UTC), in at most 5.2 GB.

.. code-block:: text

   SIGNOFF PASS aberration_corrector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check had nothing to compare, because ``--record`` writes the
figures, and the file it wrote equals the committed ``runs/signoff.csv``. The
goals check now includes the die area of the frozen outline (4,099,600 um2,
at most 4,100,000).

2 Own checks
============

Every own check passed on the final database:

.. code-block:: text

   Utilization of the L core: 54.2% after scan replacement, 55.9% placed
   PASS: every instance is an approved cell or a macro        (176,950 DEF instances, fillers and ties included)
   Hold buffers              5277      38458.0 um2  3.41% of standard-cell area (limit 8.0%)
   clk    slow      7687       9   1894     2.655     3.183     3.014     0.528
   clk    fast      7687       9   1894     1.231     1.479     1.379     0.247
   FOURSTATE clk edges 462, pclk edges 200, failures 0
   SCAN chains 16, lengths 140 to 512, failures 0

3 Against signoff_full4
=======================

The figures of this run are given against those of run signoff_full4, whose
database was assembled from the routed database of one commit and the ECO
stage of another, in the following table. Slack is the worst of each mode and
corner in ns.

================================= ================ ================
Figure                            signoff_full4    signoff_clean1
================================= ================ ================
Setup, func, slow / typ / fast    +0.359 / +2.639 / +3.318   same
Hold, func, slow / typ / fast     +0.070 / +0.072 / +0.033   same
Setup, shift, slow / typ / fast   +7.434 / +7.935 / +8.216   same
Hold, shift, slow / typ / fast    +0.070 / +0.072 / +0.033   same
Slew and capacitance pins over    0 and 0          0 and 0
Clock pin slew at typ (ps)        98.7             98.7
IR drop, VDD / VSS                0.17% / 0.14%    0.17% / 0.14%
Power, workload at typ (mW)       107.7            107.7
Cells at synthesis                53,880           53,880
Placed cells                      67,485           67,485
Standard-cell area (um2)          1,129,780        1,129,780
Die area (um2)                    4,099,600        4,099,600
Hold-buffer share                 3.41%            3.41%
clk skew, slow / fast (ns)        0.528 / 0.247    0.528 / 0.247
================================= ================ ================

Every figure of the report equals that of signoff_full4 except the RTL
simulation time (22.3 s against 23.2 s). The final DEF and netlist are equal
byte for byte, the routed SPEF differs only in its date line, and the GDS
differs only in the time stamps of its library and structure records. The
flow therefore repeats at 8 threads, and the database of signoff_full4 was
what the committed scripts make.

4 Worst paths
=============

The paths below were taken from the sign-off's reports with
``scripts/path_summary.py``. Clock arrivals are at the register clock pins,
counted from the clock edge. Setup is at the slow corner and hold at the fast
one.

.. code-block:: text

   func setup, slow
   +0.359  lane[4].correlator/half_capture -> lane[4].correlator/mac[0].unit/product[13] (D)
           clock 3.276 at launch, 2.737 at capture; data 7.075 ns in 25 stages; largest fanout15142 (buf_1) 0.657
   +0.491  lane[4].correlator/half_capture -> lane[4].correlator/mac[0].unit/product[14] (D)
           clock 3.276 at launch, 2.737 at capture; data 7.022 ns in 26 stages; largest fanout15142 (buf_1) 0.657
   +0.517  lane[4].correlator/half_capture -> lane[4].correlator/mac[3].unit/product[14] (D)
           clock 3.276 at launch, 2.720 at capture; data 7.013 ns in 26 stages; largest fanout15142 (buf_1) 0.657

   func hold, fast (shift hold is the same three paths)
   +0.033  lane[2].correlator/mac[0].unit/product[5] -> lane[2].correlator/restart_capture (SCD)
           clock 1.268 at launch, 1.433 at capture; data 0.149 ns in 2 stages (clock to Q 0.148)
   +0.035  lane[4].correlator/lag_register[21] -> bank[4].store/write_address_stage[6] (SCD)
           clock 1.220 at launch, 1.439 at capture; data 0.194 ns in 2 stages (clock to Q 0.192)
   +0.035  reformer/even_low[6] -> reformer/block_end_pipe[1] (SCD)
           clock 1.249 at launch, 1.447 at capture; data 0.177 ns in 2 stages (clock to Q 0.176)

   shift setup, slow
   +7.434  crossing/status_hold_frame_errors[5] -> crossing/apb_frame_errors[5] (D), max delay 8.695 ns
   +7.586  crossing/config_hold_iteration_limit[2] -> crossing/config_iteration_limit[2] (D), max delay
   +7.607  crossing/config_hold_threshold[13] -> crossing/config_threshold[13] (D), max delay
   (the worst shift path timed against a clock edge, scan_en to reformer/bank_sample[3].current_word[17], has +19.085)

The func setup paths lie in lane 4 in the south leg. The half-sample select
register ``half_capture`` stands at (1,868, 461) beside the bank 4 row and
drives the operand multiplexers of all four MACs through a buffer tree, one
``sg13g2_buf_1`` of which takes 0.657 ns, and the products land up to 0.35 mm
away, at (1,704, 711) by the notch edge. The paths cross neither the inside
corner nor a bank row. The launch register sits on the ungated branch of the
tree, 0.54 ns later than the gated MAC branch that captures, so the skew costs
more than the largest cell. To gain 10% of the period (0.87 ns), the first
step would be to take back that skew by putting ``half_capture`` on the gated
MAC branch or delaying the capture branch, and the second to replicate
``half_capture`` for each MAC, which removes the buffer tree but is an RTL
change after the freeze.

The hold paths are scan connections between neighbouring registers (the
scan data pin SCD), in lane 2 just below the bank 2/3 row at (780, 643), in
lane 4 beside the bank 4 row and in the reformer near the inside corner. Each
is a clock-to-output delay against a capture clock 0.17 to 0.22 ns later, and
none crosses a row or the corner. A 10% gain there is 3 to 4 ps, which a
higher hold margin on scan data pins in the ECO stage would give, at a few
hundred more buffers. The shift setup paths are the held buses of the
configuration and status crossings at the southwest, bounded by one ``clk``
period and far from it.

5 Not run
=========

The extra DRC rule decks were not run, as configured. The views, the notch
test and the SDC test were not part of ``make signoff`` at this commit; they
run in it from the release commit on.
