.. ===========================================================================
.. routed.rst : first routed database and its repair stage
.. ===========================================================================

=======================================
Run record: routed block and repair
=======================================

1 Runs
======

The block was routed with fill placed after detailed routing, from the tree
of the clock tree record. Detailed routing converged to no violations in 20
minutes, and the antenna repair after it took two more rounds:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 10 antenna violations.
   [INFO ANT-0002] Found 1 net violations.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 110823 filler instances.

The signal wiring is 3.06 m long with 401,866 vias, and Metal2 to Metal5 carry
0.90, 1.25, 0.39 and 0.52 m of it.

2 Final report stopped on the notch
===================================

The stock final step stopped right after it wrote ``6_final.odb``:

.. code-block:: text

   [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).

The polygon die holds its notch with 18 system obstructions, one for each
layer, and the step deletes every obstruction before it writes the DEF. The
hook ``flow/final_report.tcl`` clears their system flag first, and the repair
stage does the same before its DEF. The notch stays outside the die.

3 Figures
=========

The timing of the routed block, extracted with the flow's OpenRCX rules (one
set for both corners), is given in the following table. Hold is at the fast
corner.

============================== ============== ==============
Figure                         Routed (base)  Repaired (eco)
============================== ============== ==============
Setup worst slack (ns)         +0.287
Setup TNS (ns)                 0.00
Hold worst slack (ns)          -0.288
Slew violations                63
Capacitance violations         49
Fanout violations              8
Router violations              0
============================== ============== ==============

The flow's own drop estimate with every TopMetal1 strap as a source gave
7.2 mV on VDD (0.6%).

4 Repair stage
==============

``flow/eco.tcl`` read the routed database, extracted it, and found the misses
above. ``repair_design`` added 28 buffers on 82 nets, setup needed nothing,
and hold repair added 632 buffers for 283 endpoints. Only the new and resized
cells moved, and 1,014 nets were rerouted.

The first repair run extracted the routed database in its own session before
the repair. Its detailed route then stopped on wires at the SRAM pin edges:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1044.14, 126.21) end=(1044.48, 126.84), layer Metal2 on net net1338
   Error: eco.tcl, 150 DRT-1010

Extraction drops the router's patches from the wires in memory, and what is
left near the pins is not orthogonal. The repair stage now reads the SPEF
that the final report extracted from the same database, and extracts only
after it has written its results.

5 Names of the scan enable buffers
==================================

This database was stitched while the scan enable buffers still carried the
names of the nets that they drive (``scan_enable_0_0`` for both), which
netlist readers reject. ``flow/scan_stitch.tcl`` now names the cells with a
``_buffer`` suffix, and the repair stage renames any cell named like a net in
the same way (1,170 cells here), so its netlist reads cleanly without a new
placement. Because the stitching script changed after this run, ``make`` will
rebuild from placement on its next call.

6 Clock tree after routing
==========================

The arrivals with the routed parasitics (``scripts/clock_report.tcl`` with the
final SPEF at both corners) are given in the following table.

======= ======== ========== ========== =========== ==========
Clock   Corner   Min (ns)   Max (ns)   Mean (ns)   Skew (ns)
======= ======== ========== ========== =========== ==========
clk     slow     2.519      3.382      2.865       0.863
clk     fast     1.161      1.715      1.314       0.554
pclk    slow     0.517      0.530      0.524       0.012
pclk    fast     0.222      0.235      0.229       0.013
======= ======== ========== ========== =========== ==========

The SRAM clock pins arrive between 2.640 and 2.879 ns at the slow corner.
The latest registers are the gather registers of bank 0 at the far end of the
west leg, and the skew of ``clk`` is over the 0.5 ns that the own check was
given. This is open.

7 Not yet checked
=================

The second repair run was still routing when this record was written. Its
detailed route had converged to no violations, and its antenna repair had
found 5 violations and started a second detailed route. The repaired column
above is therefore empty, and neither its GDS nor the hand-off views had been
written. The repair stage runs one antenna round only, so a violation left
after it shows in its antenna report (``7_eco_antennas.log``). The sign-off has not been run on either
database by this stage.
