.. ===========================================================================
.. lib_eco.rst : timing ECO of the release database for Liberty 0.1.4
.. ===========================================================================

=======================================================================
Run record: timing ECO of the release database for Liberty 0.1.4
=======================================================================

1 Question
==========

Release 1.0 (commit 20e0f9b) is closed with revision 0.1.3 of the SG13G2
standard-cell Liberty, the flow platform's copy. The kit on the machine
carries revision 0.1.4. The question was whether the released database can
be closed on 0.1.4, in every mode and corner, by a timing ECO that only adds
hold buffers and resizes cells, and still pass with 0.1.3, so that one
database serves a chip on either revision.

2 Runs
======

All runs are at 8 flow threads, in one build folder that started empty.

- release_rebuild: ``make eco`` from an empty build folder (commit 772b0d5;
  the next commit, 1fdf911, changes only a recipe that no stage hash covers).
  Every stage of release 1.0 to the release ECO, 47 min.
- before_0p1p4, before_0p1p3: ``signoff run
  signoff/aberration_corrector_eco.toml -D database=eco [-D revision=0p1p3]
  --only timing -j 2`` on the release database: the ECO's configuration and
  corners on the database before the ECO.
- libeco_1p1: ``make lib-eco`` (called by ``make signoff``), the stage
  ``flow/lib_eco.tcl`` in rounds, 29 min for two rounds and the GDS.
- signoff_1p1: ``make signoff`` on that build folder (commit 1fdf911 with the
  configuration's ``database`` variable and the record-rows check of the
  next commit): feed points, own checks of both databases, the library ECO,
  the three sign-offs side by side (``-j 5 --record`` each), the views of
  both revisions and their tests.

3 Tool lines
============

Before the ECO, the release database with the ECO's corners (Liberty 0.1.4,
run before_0p1p4):

.. code-block:: text

   FAIL  slack        38 of 42 items passed, 203 s
     fail hold/func/slow_1p08V_125C: -0.002606 ns (at least 0), reformer/holding[109]$_DFF_P_/Q to
          lane[6].correlator/next_lag[2]$_DFFE_PN0P_/SCD; 1 of 16282 endpoints miss, by 0.002606 ns in all
     fail hold/func/fast_1p32V_m40C: -0.014576 ns (at least 0), reformer/bank_sample[5].current_word[4]$_DFF_P_/Q to
          bank[5].store/write_upper_stage$_DFF_P_/SCD; 44 of 16282 endpoints miss, by 0.2087 ns in all
     fail hold/shift/slow_1p08V_125C: -0.002606 ns ... 1 of 24102 endpoints miss
     fail hold/shift/fast_1p32V_m40C: -0.014589 ns ... 44 of 24102 endpoints miss, by 0.209 ns in all
   SIGNOFF FAIL aberration_corrector_eco-0p1p4 (not signed off): 7 passed; failed: slack

and with Liberty 0.1.3 (run before_0p1p3), where every timing check passes:
``SIGNOFF PARTIAL aberration_corrector_eco-0p1p3 (not signed off): 8
passed``, setup +0.35874 ns, hold +0.033198 ns.

The ECO stage, one line a corner at the start and end of each round (run
libeco_1p1, ``8_libeco_round*_summary.txt``), in ns:

.. code-block:: text

   corner      setup_start hold_start setup_end  hold_end
   slow           0.0146   -0.0026    0.0144    0.0763
   typ            2.0384    0.0137    2.0382    0.0568
   fast           2.9251   -0.0146    2.9250   -0.0118
   slow_0p1p3     0.3305    0.0700    0.3302    0.1503
   typ_0p1p3      2.1093    0.0720    2.1091    0.1125
   fast_0p1p3     2.9586    0.0332    2.9586    0.0344
   round 1: cells added 266, resized 0, nets rerouted 532
   slow           0.0144    0.0763    0.0156    0.0788
   typ            2.0382    0.0568    2.0402    0.0588
   fast           2.9250   -0.0118    2.9263    0.0134
   slow_0p1p3     0.3302    0.1503    0.3326    0.1527
   typ_0p1p3      2.1091    0.1125    2.1110    0.1179
   fast_0p1p3     2.9586    0.0344    2.9598    0.0591
   round 2: cells added 8, resized 0, nets rerouted 16
   closed by round 2 from 8_libeco_round2

The three sign-offs of run signoff_1p1:

.. code-block:: text

   SIGNOFF PASS aberration_corrector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS aberration_corrector_eco-0p1p4: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS aberration_corrector_eco-0p1p3: 30 passed; not applicable: rebuilt, levels, faults, record

4 Diagnosis
===========

Against the release database, revision 0.1.4 lowers the hold slack of every
endpoint (runs before_0p1p4 and before_0p1p3, endpoint by endpoint from the
sign-off's timing tables): at fast by 0.9 to 88 ps, 14.7 ps on average and
8.2 ps at the median; at slow by 1.8 to 148 ps, 24.2 ps on average. 103
endpoints fall below +10 ps at fast (97 of them scan-data pins, SCD), and one
at slow; with 0.1.3 none does. The worst are scan-data pins of neighbouring
flops, where a flop's output reaches the next flop's SCD through one or two
hold buffers of release 1.0. The hold constraint tables of the scan flop
(``sg13g2_sdfrbpq_1``, SCD to CLK) are equal in both revisions; the
differences lie in the delay, transition and power tables of about 70
combinational arcs and in the output transition tables of the flops, so the
loss comes from earlier data arrivals and not from a longer hold
requirement. Setup at slow falls from +0.359 to +0.015 ns on the same path
(lane 4, ``half_capture`` to ``mac[0].unit/product[13]``), which still meets
the target.

5 Fix
=====

``flow/lib_eco.tcl``, run by ``make lib-eco`` as the flow variant
``libeco``, starts from the release database (``eco/6_final.odb``) and its
final extraction and never writes the release's results. It loads six
corners at once, slow, typ and fast of the 0.1.4 copies (``make
kit-0p1p4``, written by ``scripts/apply_cell_list.py --liberty`` with the
withdrawn-cell table) and the same three of the flow's 0.1.3 copies, each
with its SRAM views and with the extraction scaled by 1.12, 1.0 and 0.88 as
the release's ECO, the views and the sign-off scale it. Each round:

- ``repair_timing -hold`` with a margin of 0.025 ns (target 0.010 plus
  0.015 for the estimated wires of new and rerouted nets), without pin
  swap, cloning, buffer removal or Vt swap; sizing alone for setup if a
  corner missed (none did);
- every start cell LOCKED around ``detailed_placement``, so that only new
  cells move, and an error if any start cell moved;
- the wires of each net whose pins changed or whose cells moved destroyed,
  incremental global route, detailed route, antenna repair, fill;
- the database written before extraction, then extraction and the figures
  of every corner.

A round ends the ECO when the extraction shows setup >= 0 and hold >= 0.013
ns at every corner (the target and 3 ps). Round 1 reached -0.012 ns at fast
on 0.1.4: its repair aimed at +0.023 ns on estimated wires, and the
extracted wires of rerouted nets were shorter. Round 2, from round 1's
database and extraction, mended the 13 endpoints left.

6 Result
========

Frozen figures of the ECO against the release database (sign-off check
``frozen``, both revisions, run signoff_1p1): ``logic``, ``pins``,
``pin_order``, ``outline``, ``placement`` and ``clock_tree`` each with 0
changes; cells added 274, removed 0, resized 0, moved 0; nets rerouted 702.
The 274 cells are ``sg13g2_buf_1`` hold buffers (266 in round 1, 8 in round
2), and the antenna repair added 6 ``sg13g2_antennanp`` diodes (5 and 1),
from a comparison of the DEF components of the release and of each round.
The stage itself counted 532 and 16 rerouted nets; the sign-off's 702 also
counts nets whose wiring the detailed router changed around them.

Worst setup and hold, before (runs before_0p1p4, before_0p1p3) and after
(run signoff_1p1), in ns, with the endpoint of the worst path:

=============== ======== ========== ====================================================================
Revision        Check    Before     After
=============== ======== ========== ====================================================================
0.1.4           setup    +0.0147    +0.0156 (slow; lane[4].correlator/mac[0].unit/product[13] D, both)
0.1.4           hold     -0.0146    +0.0134 (fast; before bank[5].store/write_upper_stage SCD,
                                    after bank[7].store/read_data[31] SCD)
0.1.4           hold     -0.0026    +0.0788 (slow; before lane[6].correlator/next_lag[2] SCD,
                                    after bank[1].store/write_address_stage[5] SCD)
0.1.3           setup    +0.3587    +0.3600 (slow; same endpoint)
0.1.3           hold     +0.0332    +0.0639 (fast; before lane[2].correlator/restart_capture SCD,
                                    after lane[2].correlator/mac[3].unit/sum[12] SCD)
=============== ======== ========== ====================================================================

Every mode and corner, after the ECO (run signoff_1p1), in ns:

===== ====== ============= ============ ============= ============
Mode  Corner Setup 0.1.4   Hold 0.1.4   Setup 0.1.3   Hold 0.1.3
===== ====== ============= ============ ============= ============
func  slow   +0.0156       +0.0788      +0.3600       +0.1527
func  typ    +2.4453       +0.0588      +2.5783       +0.1179
func  fast   +3.1841       +0.0134      +3.2774       +0.0639
shift slow   +7.4291       +0.0788      +7.4337       +0.1527
shift typ    +7.9321       +0.0588      +7.9352       +0.1179
shift fast   +8.2135       +0.0134      +8.2163       +0.0639
===== ====== ============= ============ ============= ============

Other figures of the ECO database (run signoff_1p1): goals ``hold_slack_ns``
+0.013396 (at least 0.010) and ``setup_slack_ns`` +0.01561 (at least 0) with
0.1.4, +0.063858 and +0.35999 with 0.1.3; electrical 19 of 19 with either
revision; clock pin slew 101.4 ps at typical with 0.1.4; wire capacitance
490.64, 438.07 and 385.50 pF at slow, typ and fast; 67,765 placed cells,
1,131,801 um2 of cells; power 108.8 mW with 0.1.4 and 107.7 mW with 0.1.3;
IR drop 0.17% of VDD; DRC, LVS, routing and antennas clean.

Own checks on the ECO netlist and database (run signoff_1p1): hold buffers
5,551, 40,446.6 um2, 3.58% of the standard-cell area (limit 8%); cell list 0
withdrawn in 67,618 netlist and 177,147 DEF instances; four-state 0 unknowns
over 462 ``clk`` and 200 ``pclk`` edges; scan shift through 16 chains, 7,818
of 7,818 flops; clock report with each corner's scaled SPEF, clk skew 0.525
ns slow and 0.249 ns fast with 0.1.4 (insertion 2.707 to 3.232 ns slow),
0.525 and 0.249 ns with 0.1.3.

The release database of run release_rebuild gives the figures that
``runs/signoff.csv`` holds for release 1.0 to their recorded digits (setup
+0.358736 ns, hold +0.033198 ns, 107.667 mW, 1,129,780 um2, 2,987,020 um of
wire), and its own clock report, now with each corner's scaled SPEF, gives
clk skew 0.526 ns slow and 0.250 ns fast (0.528 and 0.247 with the one SPEF
for both in run signoff_clean1).

7 Views
=======

``make views`` wrote the views of the ECO database for both revisions
(``build/views/lib_0p1p4``, ``lib_0p1p3``), one OpenROAD session a corner,
mode and role. Their timing sessions give the sign-off's worst slack in
every mode and corner of each revision (section 6). The abstract, netlists,
SPEF and GDS of the two folders are equal, the SPEF apart from its date
line. In run signoff_1p1 the views SDC test, with one SDC for each mode tied
to the typ registers, failed once:

.. code-block:: text

   PASS func_slow: setup +0.0156 ns (views +0.0156), hold +0.0788 ns (views +0.0788)
   PASS func_typ: setup +2.4453 ns (views +2.4453), hold +0.0588 ns (views +0.0588)
   FAIL func_fast: worst setup slack +3.1584 ns, views session +3.1841 ns, more than 0.02 ns apart
   FAIL views SDC test: 1 misses

A port path at fast read 25.7 ps less setup slack, because the register that
is nearest the mean clock arrival at typ lies that far from it at fast with
0.1.4. A session with all three corners loaded showed that no register lies
near the mean at all three: the one that ``at_mean_arrival`` chose over the
three corners lies 17.1, 12.5 and 15.2 ps early at slow, typ and fast. The
views now write an SDC for each mode and corner in that corner's timing
session, and the test reads each corner's file, at 1 ps at every corner.
Rerun on the same database (``make views``, ``notch-test``,
``views-sdc-test``, ``record-rows``, commit e132358):

.. code-block:: text

   lib_0p1p4  PASS func_slow, func_typ, func_fast, shift_slow, shift_typ, shift_fast
              (func fast: setup +3.1841 ns (views +3.1841), hold +0.0134 ns (views +0.0134))
   lib_0p1p3  PASS every mode and corner (func fast: setup +3.2774, hold +0.0639)
   PASS no_pclk, renamed_pin and no_spef are rejected, for each revision
   PASS notch test
   record-rows: rows of aberration_corrector aberration_corrector_eco-0p1p4 aberration_corrector_eco-0p1p3 in runs/signoff.csv

8 Not run
=========

- The release database's DEF and netlist could not be compared byte for
  byte with those of release 1.0, whose build folder is not kept; the
  sign-off figures were compared instead, and are equal.
- No setup repair ran, since no corner missed setup after the hold buffers.
- Hold at fast with 0.1.4 is +0.0134 ns, 3.4 ps above the ECO's target; no
  further margin was sought.
- The extra DRC rule decks were not run, as in release 1.0.
- Flat timing of the block inside a chip was not run.
