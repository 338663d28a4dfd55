.. ===========================================================================
.. signoff_full2.rst : whole sign-off run on the ECO database
.. ===========================================================================

=============================================
Run record: whole sign-off run after the ECO
=============================================

1 Run
=====

``signoff run signoff/aberration_corrector.toml`` ran whole on the database of
run eco_rename_repair, which renamed the scan-enable buffers apart from their
nets and added 632 hold and 28 repair buffers on the routed database. The
feed points of the IR check were those of ``scripts/power_sources.tcl``.

2 Results
=========

The results against the first run are given in the following table.

=============== ====================================== ======================================
Check           signoff_full1 (before the ECO)         signoff_full2 (after the ECO)
=============== ====================================== ======================================
slack, setup    -0.039 ns, 1 endpoint                  -0.017 ns, 1 endpoint
slack, hold     -0.283 ns, 146 endpoints at fast       -0.019 ns, 1 endpoint (shift, rst_n)
electrical      113 slew, 69 capacitance, 1 fanout     84 slew, 66 capacitance, 0 fanout
clocks          one pin at 490 ps slew (typical)       one pin at 492 ps slew (typical)
parasitics      1,170 nets unannotated                 pass
rtl, equiv      stopped on a name clash                pass
gatesim         final netlist not read                 24 of 24
power, ir       not run                                pass, 0.28% VDD and 0.16% VSS
structure       not run                                unread pwdata[31:16] not listed
crossings       not run                                70 crossings without entries
lvs, routing,   pass                                   pass
antenna, grid
=============== ====================================== ======================================

The unread inputs and the crossings were then listed in the configuration,
and run crossings1 passed both checks (7 of 7 and 10 of 10 items).

3 Diagnosis of the misses
=========================

The setup miss is a lane 2 path from ``half_capture`` to a MAC product
register, one of 16,290 endpoints, after the ECO's hold buffers. The shift
hold miss is the rst_n port into the first stage of the core reset
synchronizer, which the ECO stage does not time, since it repairs with the
functional constraints. The slew and capacitance misses are the long bank
address and write-data nets between the input stage, the lanes and the
banks (up to 440 fF against 300 fF), which one repair round on the routed
database did not split. The clock pin is a reformer register at the end of a
long leaf wire.

4 Not checked
=============

DRC was still running when this record was written.
