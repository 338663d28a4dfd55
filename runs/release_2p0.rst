.. ===========================================================================
.. release_2p0.rst : sign-off of release 2.0
.. ===========================================================================

=====================================
Run record: sign-off of release 2.0
=====================================

1 Runs
======

Release 2.0, the 125 MHz grade, is commit b4b6b26. Three sets of runs judged
the grade, each in a clean clone with build/ linked to an empty folder and 8
flow threads:

- signoff_2p0a: ``make signoff`` at commit 54e898f. Every stage, both ECOs,
  the own checks and both sign-offs ran; each sign-off failed on the
  electrical check alone. The views and their tests passed, and make ended
  with exit 1.
- release_2p0: ``make signoff`` at commit b4b6b26, the fix below included.
  It took 108 min, with a CI trial beside it for part of the time, and
  ended with exit 0.
- release_2p0_bars: ``signoff run signoff/aberration_corrector.toml
  [-D revision=0p1p3] -j 3 --release --out ...`` side by side, in a clone of
  commit ccc57cb (the recorded rows of release_2p0) whose build/ is the
  folder of release_2p0.

2 The miss of signoff_2p0a
==========================

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 900 s
     fail slew/func/slow_1p08V_125C: 2 pins over; worst bank[6].store/sram/memory/A_DIN[18]
          0.6184 ns (at most 0.5952), bank[2].store/sram/memory/A_DIN[26] 0.6048 ns (at most 0.5952)
   SIGNOFF FAIL aberration_corrector-0p1p4 (not signed off): 28 passed; failed: electrical

The ECO stage judges slew on the nominal extraction after its reroute, and
the library ECO, which reads the capacitance scaled by 1.12 at slow, found
the same two pins over (0.62 and 0.60 ns against 0.60) but could only add
hold buffers and resize. The library ECO now buffers at the driver each net
with a pin over a slew or capacitance limit at any corner, and each SRAM
input net above 0.57 ns, 95% of the SRAM views' limit, since the sign-off
reads those pins 1 to 2% above OpenSTA and against 0.5952 ns. Its closing
test counts both. On a copy of signoff_2p0a's ECO database it added two
``sg13g2_buf_8`` and rerouted four nets, and closed in one round (run
libeco_2p0_trial). release_2p0 repeated that: the worst SRAM input slew is
0.5405 ns at slow.

3 Tool lines of release_2p0
===========================

.. code-block:: text

   [INFO FLW-0950] Routed: setup -0.178 ns, hold -0.109 ns, slew 18, capacitance 2, fanout 4
   [INFO FLW-0950] Repaired: setup 0.278 ns, hold 0.041 ns, slew 0, capacitance 0, fanout 0
   [INFO FLW-0962] round1_start electrical: slew 2, capacitance 0, fanout 0 pins over
   [INFO FLW-0968] 2 nets over a slew or capacitance limit buffered at their drivers
   [INFO FLW-0963] 2 cells added, 0 resized
   [INFO FLW-0962] round1 electrical: slew 0, capacitance 0, fanout 0 pins over
   [INFO FLW-0966] Targets met, the ECO ends with 8_libeco_round1
   Hold buffers              5947      43400.4 um2  3.78% of standard-cell area (limit 8.0%)
   SCAN chains hold 7866 of 7866 scan flops
   FOURSTATE clk edges 462, pclk edges 200, failures 0
   SIGNOFF PASS aberration_corrector-0p1p4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS aberration_corrector-0p1p3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS notch test
   PASS views SDC test   (both revisions)
   VIEWS SLACK PASS: 12 sessions, setup >= 0.000 ns, hold >= 0.010 ns   (both revisions)
   record-rows: rows of aberration_corrector-0p1p4 aberration_corrector-0p1p3 in runs/signoff.csv

and with the release bars (release_2p0_bars, 42 min side by side), where the
record check compared 16 figures of each revision with the rows that
release_2p0 wrote:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS aberration_corrector-0p1p4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS aberration_corrector-0p1p3: 30 passed; not applicable: frozen, rebuilt, levels, faults

4 Before and after
==================

The figures of both clean runs are given in the following table (sign-off
figures, ns unless named).

=========================================== ============== ==============
Figure                                      signoff_2p0a   release_2p0
=========================================== ============== ==============
Setup, 0.1.4, slow                          +0.0675        +0.0675
Hold, 0.1.4, fast                           +0.0343        +0.0343
Setup, 0.1.3, slow                          +0.2929        +0.3287
Hold, 0.1.3, fast                           +0.0700        +0.0700
Worst SRAM input slew at slow               0.6184         0.5405
Pins over a slew limit                      2              0
Placed cells                                68,823         68,825
Standard-cell area (um2)                    1,148,771      1,148,818
Power at typ, 0.1.4 (mW)                    121.3          121.3
Sign-off verdict, each revision             FAIL           PASS
=========================================== ============== ==============

With 0.1.3 the worst setup path in both runs is the bank 6 read into its
capture register. It gained 36 ps in release_2p0, 22 ps of it in the macro's
access as the sign-off timed it (6.804 against 6.824 ns); the cause was not
traced. With 0.1.4 the worst paths are unchanged.

5 Not run
=========

The extra DRC rule decks were not run (``extra_rules = false``), as in every
earlier release. ``--release`` ran on the build folder of release_2p0 from a
second clone at a later commit, whose stage inputs equal b4b6b26's. The
115 MHz period was not timed on the 2.0 database. The reset runs were not
swept over clock phases (design review case G8).
