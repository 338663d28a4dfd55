.. ===========================================================================
.. antenna_2p2.rst : antenna diodes at the SRAM pins
.. ===========================================================================

=======================================
Run record: antenna diodes at the SRAMs
=======================================

1 Fault
=======

The final GDS of commit f0e8f51 (release 2.1's flow) breaks the antenna
limit on nets into the SRAMs, although the sign-off's ``antenna`` check
passed it. Run antenna_before rebuilt that database: ``make lib-eco`` in a
clean clone of f0e8f51, from the tree database of the same inputs (8 flow
threads; its library ECO buffered the same 11 nets in two rounds as release
2.1's). ``make antenna-strict`` at 9241071 read its GDS in 1,152 s on 4
threads:

.. code-block:: text

   FAIL   Ant.b_Metal3       ratio   221.579  cell aberration_corrector at (196.230, 1276.670) um
   FAIL   Ant.b_Metal3       ratio   221.579  cell aberration_corrector at (196.230, 1278.483) um
   STANDS Ant.b_Metal3       ratio   213.546  cell aberration_corrector at (196.230, 1281.117) um
   STANDS Ant.b_Metal3       ratio   204.231  cell aberration_corrector at (385.680, 902.158) um
   STANDS Ant.b_Metal3       ratio   203.574  cell aberration_corrector at (143.640, 902.158) um
   ANTENNA FAIL 10 of 40 markers fail (Ant.b_Metal3 2, Ant.b_Metal4 2, Ant.b_Metal5 2, Ant.b_TopMetal1 2, Ant.b_TopMetal2 2), 30 stand

Each marker is a gate inside an SRAM, and each gate is listed again at every
layer above Metal3, since the ratio is cumulative. The gates at x = 196.23 um
lie in bank 0 under its ``A_ADDR[6]`` pin (net
``bank[0].store/sram/net11862``), 221.6 against the limit of 200. Those at
y = 902 um lie in bank 2 under ``A_DIN[12]`` and ``A_DIN[28]``, which share
one net. No marker lies below Metal3: on each of these nets the driver is
joined to the SRAM pin only through Metal4, so up to Metal3 the pin's own
wiring and the routed Metal2 and Metal3 count with no diode. The SRAM
abstracts give that own wiring as up to 70 of the 200 (``A_ADDR[5]``,
``ANTENNAMAXAREACAR``).

2 Fix
=====

``flow/macro_diodes.tcl`` puts an ``sg13g2_antennanp`` beside every SRAM input,
32 um out from the pin's macro edge, just outside the 30 um keep-out, and
beside every cell input that an SRAM output drives. A pin keeps a diode of
its own net that lies within 55 um (inputs) or 20 um (loads). The proc runs
before global routing, after the design-rule repair on the global routes,
in the routed ECO and in every library ECO round, since a repair that puts a
buffer ahead of an SRAM pin moves the pin onto a new net. Legalisation then
places the new cells. ``make antenna-strict`` checks the final GDS with a
copy of the kit's deck in which a diode or driver counts only from the metal
that joins it, and ``make signoff`` runs it beside the two sign-offs.

The counts of run release_2p2a are given in the following table.

============================= ======== ===================== ==============
Pass                          Inputs   Loads of SRAM outputs Already had
============================= ======== ===================== ==============
Before global routing         1,402    288                   0
After the global-route repair 24       3                     1,663
Routed ECO                    85       3                     1,602
Library ECO, each round       22       1 to 3                1,665 to 1,667
============================= ======== ===================== ==============

In a scratch legalisation of the placed database the first pass moved the
diodes 4.0 um on average and 19.9 um at most. The 22 inputs of every library
ECO round are pins of the beamsum SRAM, on the south edge below the inside
corner, whose diodes the locked legalisation of the routed database put 57
to 70 um from the pin, beyond the reach with which the next round counts a
pin as protected. So each round adds another diode to those 22 pins.

3 Library ECO stop
==================

Run release_2p2a (``make signoff`` of 5f67648 in a clean clone, its build
folder seeded with the results through the clock tree of the same inputs)
routed clean and went into the library ECO with setup -0.639 ns and hold
+0.011 ns at the worst corners. Round 2 ended with both met, and round 3
changed no slack, but no round closed:

.. code-block:: text

   [INFO FLW-0962] round3_repaired electrical: slew 0, capacitance 0, fanout 10 pins over

Ten drivers at the fanout limit of 8 (nine fanout buffers and the region
driver ``clock_se``, each driving an SRAM pin) had gained the SRAM pin's
diode as a ninth load. OpenSTA counts it, and the sign-off leaves antenna
diodes out of its fanout check. The run was stopped in round 3. Commit
9241071 counts fanout in the library ECO as the sign-off does, from each
violator's loads without antenna cells, and stops if the violators it reads
differ in number from OpenSTA's count. On round 2's database of
release_2p2a the count read 0 where OpenSTA counted 10, and 10 of 10 with
the limit set to 1 in the report it read.

4 Sign-off
==========

Run release_2p2b is ``make signoff`` of 9241071 in release_2p2a's clone and
build folder. Every stage up to the routed ECO was current by its input
hashes, so the run began at the library ECO, which closed in round 2.
It ended with both sign-offs and the strict antenna check passing:

.. code-block:: text

   SIGNOFF PASS aberration_corrector-0p1p4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS aberration_corrector-0p1p3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   antenna_strict: klayout exit 0 after 1188.3 s
   ANTENNA PASS 0 markers, 0 stand (ratio 200 to 220)
   VIEWS SLACK PASS: 12 sessions, setup >= 0.000 ns, hold >= 0.010 ns

The same check on the routed database before the ECOs (``base/6_final.gds``,
1,247 s on 4 threads) had also found no marker. The figures of release 2.1
and of 9241071 are given in the following table, with Liberty 0.1.4 unless
stated.

=================================== ============================== ==========================
Figure                              Release 2.1 (release_2p1c)     9241071 (release_2p2b)
=================================== ============================== ==========================
Strict antenna markers over 200     8 (run antenna_before)         0
Setup, 0.1.4 / 0.1.3 (ns)           +0.2950 / +0.4692              +0.1325 / +0.4598
Hold, 0.1.4 / 0.1.3 (ns)            +0.0310 / +0.0500              +0.0339 / +0.0577
Routed setup before the ECOs (ns)   +0.242 (run antenna_before)    +0.038
Library ECO rounds                  2                              2
Hold buffers                        745 (0.51%)                    784 (0.54%)
Standard-cell area (um2)            1,062,039                      1,072,735
Power, 0.1.4 / 0.1.3 (mW)           99.93 / 98.91                  100.00 / 98.98
``clk`` skew, slow / fast (ns)      0.295 / 0.139                  0.294 / 0.148
Clock pin slew at typ (ps)          80.1                           84.9
Wire capacitance, slow (pF)         491.73 (release_2p1d)          498.70
=================================== ============================== ==========================

The worst setup path with 0.1.4 is again a bank read capture register into a
lane's MAC product register (``bank[2].store/read_data[8]`` to
``lane[2].correlator/mac[0].unit/product[14]``, +0.133 ns, launch clock
1.777 ns against 1.522 ns at capture), with 7.053 ns of data in 33 stages
against 6.803 ns in release 2.1. The worst hold path runs from
``beamsum/correlation_address_stage[4]`` into the beamsum SRAM's
``A_ADDR[4]`` (+0.034 ns).

5 Not run
=========

No release-bar run gave a verdict on 9241071 before these records were
committed. The extra DRC decks and a ``make signoff`` of 9241071 from an
empty build folder were not run. The strict check reads each marker's
position only, and the nets of section 1 were named from the SRAM pins
nearest the markers in the database of run antenna_before.
