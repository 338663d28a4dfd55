.. ===========================================================================
.. signoff_full4.rst : whole sign-off run, first pass
.. ===========================================================================

=========================================
Run record: whole sign-off run, passed
=========================================

1 Run
=====

``signoff run signoff/aberration_corrector.toml -j 12 --record`` ran whole
on the database of run eco_scaled, that is the routed database of run
route_channel (commit 04a4066) after the ECO stage of commit 4c118f8, which
reads the routed parasitics scaled as the sign-off's corners scale them.
``signoff/pending`` was empty and ``runs/signoff.csv`` absent, so the record
check had nothing to compare, and the run wrote that file. It took 26 minutes.

.. code-block:: text

   SIGNOFF PASS aberration_corrector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2 Figures
=========

The main figures are given in the following table against the run before.

============================== ==================== ====================
Figure                         signoff_full3        signoff_full4
============================== ==================== ====================
Setup worst slack (ns)         +0.354               +0.359
Hold worst slack (ns)          +0.021               +0.033
Capacitance pins over          2                    0
Slew pins over                 0                    0
Worst clock pin slew (ps)      98.7                 98.7
Clock skew, clk (ns)           0.513                0.526
IR drop, worst rail            0.17%                0.17%
Placed cells                   67,395               67,485
Standard-cell area (um2)       1,129,103            1,129,780
DRC, LVS                       pass                 pass
============================== ==================== ====================

The ECO stage found 8 slew and 4 capacitance pins over on the scaled
parasitics, which is the sign-off's view, where the nominal view of
eco_channel had shown 4 and 2. It repaired them with 29 buffers, put
``sg13g2_buf_8`` at the drivers of 7 nets, and added 632 hold buffers.

3 Not checked
=============

The checks frozen, rebuilt, levels and faults have nothing to judge in this
configuration (no frozen netlist, no committed view listed for rebuilding,
one flat level, no planted fault). The extra DRC rule decks were not run, as
configured.

4 Release run
=============

``signoff run signoff/aberration_corrector.toml -j 12 --release`` then ran
on the same database and configuration (run signoff_release1), with the
release bars, under which nothing may be open. It passed 30 checks, the record
check included, since every main figure equalled that of
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS aberration_corrector: 30 passed; not applicable: frozen, rebuilt, levels, faults
