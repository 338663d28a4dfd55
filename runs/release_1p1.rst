.. ===========================================================================
.. release_1p1.rst : sign-off of release 1.1
.. ===========================================================================

=====================================
Run record: sign-off of release 1.1
=====================================

1 Runs
======

Release 1.1 is commit e132358. Two sets of runs judged it:

- release_1p1: ``make signoff`` in a clean clone of that commit, with build/
  linked to an empty folder, 8 flow threads: every stage of the release
  database, the release ECO, the library ECO, the feed points, the own checks
  of both databases, the three sign-offs side by side (``-j 5 --record``
  each), the views of both revisions, the notch test, the views SDC test and
  the record-rows check. It took 127 min (exit 0).
- release_1p1_bars: ``signoff run ... -j 2 --release`` on each configuration,
  at the same commit in a second clone, on the build folder of run
  signoff_1p1 (56 min, side by side):

  - ``signoff/aberration_corrector.toml --out build/signoff/bars_main_release``
  - ``signoff/aberration_corrector_eco.toml --out build/signoff/bars_main_eco-0p1p4``
  - ``signoff/aberration_corrector_eco.toml -D revision=0p1p3 --out build/signoff/bars_main_eco-0p1p3``

The databases that the two sets judged are the same: the release database's
DEF and netlist and the ECO database's DEF and netlist of release_1p1 are
equal byte for byte to those of signoff_1p1, built in another checkout
folder; the release ECO's SPEF differs only in its date line.

.. code-block:: text

   release_1p1       SIGNOFF PASS aberration_corrector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                     SIGNOFF PASS aberration_corrector_eco-0p1p4: 30 passed; not applicable: rebuilt, levels, faults, record
                     SIGNOFF PASS aberration_corrector_eco-0p1p3: 30 passed; not applicable: rebuilt, levels, faults, record
                     PASS notch test
                     PASS views SDC test (lib_0p1p4), PASS views SDC test (lib_0p1p3)
                     record-rows: rows of aberration_corrector aberration_corrector_eco-0p1p4 aberration_corrector_eco-0p1p3 in runs/signoff.csv
   release_1p1_bars  SIGNOFF PASS aberration_corrector: 30 passed; not applicable: frozen, rebuilt, levels, faults
                     SIGNOFF PASS aberration_corrector_eco-0p1p4: 31 passed; not applicable: rebuilt, levels, faults
                     SIGNOFF PASS aberration_corrector_eco-0p1p3: 31 passed; not applicable: rebuilt, levels, faults

With ``--release`` the record check compared the main figures of each
configuration with its rows of ``runs/signoff.csv`` (16 of 16 items each),
the ECO configurations passed frozen (6 of 6) and goals (5 of 5), and every
slack item passed (42 of 42).

2 Figures
=========

Every figure of the three sign-offs of release_1p1 equals that of
signoff_1p1 (87, 92 and 92 figures), the RTL simulation time aside, and the
record left ``runs/signoff.csv`` unchanged. The own checks printed the
figures of signoff_1p1: release database hold buffers 3.41%, clk skew 0.526
ns slow and 0.250 ns fast; ECO database hold buffers 3.58% (5,551), clk skew
0.525 and 0.249 ns with 0.1.4 and with 0.1.3, cell list 0 withdrawn, four-state
0 unknowns, 16 chains shifted. The views SDC test gave every mode and corner
of both revisions equal to the views sessions, as in the rerun of
signoff_1p1 (``runs/lib_eco.rst``, section 7).

3 Not run
=========

- ``--release`` was run on the build folder of signoff_1p1, not on that of
  release_1p1, whose databases are equal to it byte for byte.
- The extra DRC rule decks were not run, as configured.
- Flat timing of the block inside a chip was not run.
