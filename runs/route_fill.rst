.. ===========================================================================
.. route_fill.rst : global and detailed routing, fill ahead of the router
.. ===========================================================================

===================================
Run record: routing and fill order
===================================

1 Global route
==============

Global routing ran on Metal2 to Metal5 with capacity adjustments of 0.65 on
Metal2, 0.50 on Metal3 and 0.15 above. The first pass overflowed, and 15 extra
iterations cleared it. At the fifth iteration 3,560 gcells overflowed, nearly
all in the west leg between x 0 and 800 um and y 600 and 1,000 um, where the
write data to banks 0 and 1 must pass around banks 2 and 3 (vertical capacity
0 over a macro). By the fifteenth 270 remained, at x 600 to 800 um. The final
report shows no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          212969        117841           55.33%             0 /  0 /  0
   Metal3          373563        176686           47.30%             0 /  0 /  0
   Metal4          526122         55034           10.46%             0 /  0 /  0
   Metal5          633780         73290           11.56%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 4179751 um

The inside corner itself did not overflow. Antenna repair after global
routing found 145 violations and cleared them with 65 layer jumpers and 159
diodes.

2 Detailed route with fill placed first
=======================================

The first detailed route placed the filler cells ahead of the router
(``PRE_DETAIL_ROUTE_TCL``), so that the router would see them. It converged to
no violations after five iterations in 20 minutes, and then the stock antenna
repair after detailed routing found 9 violations and could not place its
diodes, because the rows were full:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 9 antenna violations.
   [WARNING DPL-0037] Use remove_fillers before detailed placement.
   [INFO DPL-0034] Detailed placement failed on the following 11 instances:
   [ERROR DPL-0036] Detailed placement failed.

The routed database was lost with the step.

3 Fix
=====

The fill hook was removed, so fill cells go in after detailed routing and its
antenna repair, in the stock fill step. The router's progress on the first
run is given in the following table.

========== ============ ================
Iteration  Violations   Iteration (min)
========== ============ ================
0          10,541       6.0
1          1,654        5.0
2          1,018        3.2
3          2            1.2
4          0            0.0
========== ============ ================

The detailed route command took 1,187 s in all, and the step 20.4 minutes.
