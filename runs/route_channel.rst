.. ===========================================================================
.. route_channel.rst : bank 2/3 channel and repair on the global routes
.. ===========================================================================

===================================================
Run record: routing channel and global-route repair
===================================================

1 Cause of the design-rule misses
=================================

Run signoff_full2 left 84 slew and 66 capacitance pins over at the slow
corner, and one register clock pin at 492 ps at typical. Each of them sat on a
net that crosses the row of banks 2 and 3. That row stands at the bottom of
the west leg, between the corner block (input stage, reformer, clock gates)
and the west leg's courtyard (lanes 0 to 3, bank-side registers of banks 0 to
3). Signals stop at Metal5, and Metal1 to Metal4 are blocked over a macro, so a
net between the two areas went round the row's east end. The routed lengths,
read from the DEF of run eco_rename_repair, are given in the following table.

=================================== ============== ============= ===============
Net                                 Pin distance   Routed        Of it on Metal5
=================================== ============== ============= ===============
``bank_write_data[17]``             0.45 mm        2.04 mm       1.21 mm
Lane 2 ``source[1]`` (bank address) 0.28 mm        1.62 mm       1.25 mm
Lane 2 ``source[5]``                0.27 mm        1.72 mm       1.38 mm
Reformer ``_0503_``                 0.48 mm        1.22 mm       0.59 mm
=================================== ============== ============= ===============

The clock pin was on the net from a reformer clock buffer at y = 686 um to
five leaf buffers and one register above the row, 0.36 pF of wire. Placement
and the repairs of the flow estimate wires along the straight line, so none
of them saw the detour, and the stage after global routing, which would have
seen it, was switched off for its slow hold repair.

2 Changes
=========

- A 90.24 um channel between banks 2 and 3 (``BANK_CHANNEL``), which leaves
  a 30 um strip of rows between the two keep-outs.
- ``flow/route_repair.tcl`` after global routing: ``repair_design`` on the
  global-route parasitics with 20% slew and capacitance margins, an
  incremental route, then the antenna repair.
- The flow SDC checks hold from ``rst_n`` and ``presetn``, as the shift mode
  does.
- The ECO stage repairs with the same margins and a 0.05 ns setup margin, and
  puts an ``sg13g2_buf_8`` at the driver of each net still over a limit.

3 Runs
======

The first run with the channel stopped in the global-route hook:

.. code-block:: text

   [INFO FLW-0960] before: slew 46, capacitance 2, fanout 9
   [ERROR EST-0104] inconsistent parasitics state

The stock step had already inserted its antenna diodes, and ``repair_design``
refuses to start while the parasitics estimator still holds nets to update.
A trial on the same tree database (variant exp, stock antenna repair off, the
hook repairing first and then fixing antennas) ran clean:

.. code-block:: text

   [INFO FLW-0960] before: slew 46, capacitance 2, fanout 0
   [INFO RSZ-0034] Found 46 slew violations.
   [INFO RSZ-0036] Found 11 capacitance violations.
   [INFO RSZ-0038] Inserted 56 buffers in 57 nets.
   [INFO FLW-0960] after: slew 0, capacitance 0, fanout 9

The fanout count after it is the antenna diodes, which sign-off leaves out.
The committed flow (commit 04a4066) does the same, and run route_channel
reproduced these lines exactly. Global routing had no overflow, and detailed
routing converged to no violation in 34 minutes.

4 Figures
=========

The routed figures of the final report (flow extraction rules, setup at slow,
hold over both corners) are given in the following table against the run
before the channel.

============================== ================== ==================
Figure                         route_final_base   route_channel
============================== ================== ==================
Setup worst slack (ns)         +0.287             +0.590
Hold worst slack (ns)          -0.288             -0.189
Hold endpoints over            (TNS -8.70 ns)     173 (TNS -4.78 ns)
Slew violations                63                 4
Capacitance violations         49                 2
Fanout violations              8                  9 (antenna diodes)
Router violations              0                  0
Standard cells                 65,925             66,809
============================== ================== ==================

Hold and the remaining design-rule misses are left to the ECO stage.
