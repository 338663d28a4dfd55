.. ===========================================================================
.. release_v1.rst : sign-off of release 1.0
.. ===========================================================================

=====================================
Run record: sign-off of release 1.0
=====================================

1 Runs
======

Release 1.0 is commit 20e0f9b. Two runs judged it, both in the checkout and
build folder of run signoff_clean1:

- release_v1: ``make signoff``. The stage hashes equalled those of
  signoff_clean1, so no flow stage ran again. The feed points, the own
  checks, the whole sign-off with ``--record``, the views, the notch test and
  the SDC test ran. It took 38 min.
- release_v1_bars: ``signoff run signoff/aberration_corrector.toml -j 12
  --release --out build/signoff/release_v1_bars`` on the same database.

.. code-block:: text

   release_v1       SIGNOFF PASS aberration_corrector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                    PASS notch test
                    PASS views SDC test
   release_v1_bars  SIGNOFF PASS aberration_corrector: 30 passed; not applicable: frozen, rebuilt, levels, faults

2 Figures
=========

Every figure of release_v1 equals that of signoff_clean1 but two. The
control mutants rose from 18 to 19 of 20 (90% to 95%), because the bench now
counts the edges of a configuration transfer, and the RTL simulation took
23.9 s against 22.3 s. The two survivors left are those that the README
explains (profile unit mean counter reset, beamsum broadcast load enable).
The own checks printed the figures of signoff_clean1 (hold buffers 3.41%,
clk skew 0.528 ns slow and 0.247 ns fast, 0 withdrawn cells in 176,950 DEF
instances, 0 unknowns, 16 chains shifted).

The views were written from the signed-off database, one OpenROAD session a
corner, mode and role, and the SDC test read each mode's SDC in plain OpenSTA:

.. code-block:: text

   PASS func_slow: setup +0.3587 ns (views +0.3587), hold +0.0700 ns (views +0.0700)
   PASS func_typ: setup +2.6388 ns (views +2.6388), hold +0.0721 ns (views +0.0721)
   PASS func_fast: setup +3.3003 ns (views +3.3178), hold +0.0332 ns (views +0.0332)
   PASS shift_slow: setup +7.4337 ns (views +7.4337), hold +0.0700 ns (views +0.0700)
   PASS shift_typ: setup +7.9352 ns (views +7.9352), hold +0.0720 ns (views +0.0720)
   PASS shift_fast: setup +8.2163 ns (views +8.2163), hold +0.0332 ns (views +0.0332)

3 Not run
=========

The extra DRC rule decks were not run, as configured. No flow stage was
rebuilt at the release commit. The stage hashes do not cover the files that
the flow SDC sources, and ``constraints/common.tcl`` changed after
signoff_clean1 in a branch that only the views' model session takes, so the
database was built with a copy of that file that differs only there.
