.. ===========================================================================
.. place_outline.rst : first placement on the L outline
.. ===========================================================================

=====================================
Run record: first placement, outline
=====================================

1 Runs
======

The first synthesis at ``MACS_PER_LANE`` = 4 gave 54,629 cells and
842,589 um2 of standard cells after ABC's buffers were removed. After the
last RTL change of this pass run synth_m4 gave 53,889 cells and 859,759 um2. Scan replacement turned 7,818 flip-flops
into ``sg13g2_sdfrbpq_1``. On the planned core of 2,570 x 1,285 um with the
northeast quadrant notched, cells and macros covered 66% of the L core, against
the 54% that the specification asks for at the start.

2 Diagnosis
===========

The plan counted 650,000 um2 of cells. The lag MACs, the profile unit, the
reformer and the interpolator are each 1.5 to 5 times their estimates, mainly
because the approved list has no full adder, so every adder bit costs several
gates, and because the profile is held in enable flip-flops. No value of
``MACS_PER_LANE`` from 4 to 6 comes near 31,000 cells, so the sizing rule keeps
4.

3 Fix
=====

The outline was scaled at the same aspect ratio to a core of 2,842.56 x
1,421.28 um (notch above x 1,421.28 and y 710.64 in core coordinates), which
gives 54.2% after scan replacement. The floorplan check holds the utilization
to 54 plus or minus 1.5 points.

At the stock placement density of 0.65 the bank courtyards stayed half empty
and the lanes crowded toward the inside corner. At 0.50 the lanes spread into
the courtyards beside their banks.

4 Figures
=========

The figures before and after are given in the following table (slow corner,
ideal clocks, placement parasitics).

============================== ============== ==============
Figure                         Density 0.65   Density 0.50
============================== ============== ==============
Setup worst slack (ns)         +1.17          +1.25
Setup TNS (ns)                 0              0
Hold WNS slow / fast (ns)      not recorded   -0.545 / -0.234
Utilization of the L core      55.3%          55.3%
Wire length                    base           +8%
============================== ============== ==============

The hold misses are all at SRAM data inputs (for example the beamsum SRAM's
``A_DIN``) and are left to hold repair after the clock tree. A global-route
trial on the placed database showed no overflow, with Metal2 at 22% and
Metal3 at 25% usage.

5 Not checked
=============

Placement was timed with ideal clocks. The Metal5 straps that the plan puts
across the core were refused by the power-grid generator (PDN-0179, parallel
to the Metal1 rails), so Metal5 runs only over the macros and the core is fed
from TopMetal1 through stacked vias. Static IR drop was not analysed.
