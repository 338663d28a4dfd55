.. ===========================================================================
.. pins_1p1.rst : pins of release 2.0 against release 1.1
.. ===========================================================================

====================================================
Run record: pins of release 2.0 against release 1.1
====================================================

1 Run
=====

Release 2.0 must keep the outline, notch, pin sides, pin order and pin
coordinates of release 1.1. No views of release 1.1 were at hand, so its
commit e132358 was built in a clone of its own as far as the floorplan
(``make pin-compare``, 2 flow threads), where its pins are placed, and
``scripts/compare_pins.tcl`` compared them with the final database of run
release_2p0 (library ECO result of commit b4b6b26). An earlier run of the
same comparison against the 2.0 floorplan of run grade_before gave the same
result.

.. code-block:: text

   Pins: 319 in build/release_1p1/build/flow/results/ihp-sg13g2/aberration_corrector/base/2_floorplan.odb
   Pins: 319 in /var/cache/aberration_corrector/rel20b/flow/results/ihp-sg13g2/aberration_corrector/libeco/6_final.odb
   Pin table: 392 shapes in build/pins/pins_2p0.txt
   PINS PASS: 319 pins equal in name, layer, edge and coordinates (392 shapes)

2 Result
========

The outlines are equal, and every pin matches in name, layer, edge and
rectangle. The pin shapes by layer and edge are given in the following table.

========== ============= ======
Layer      Edge          Shapes
========== ============= ======
Metal3     west          131
Metal4     south         186
TopMetal1  inside        75
========== ============= ======

The 317 signal pins are the 131 ``in_*`` pins on the west edge and 186 pins
on the south edge. The 75 TopMetal1 shapes are the 37 VDD and 38 VSS straps.
No pin stands on the north, east or notch edges.

3 Bad inputs
============

``make pin-compare-bad`` moved ``in_data[0]`` one Metal3 track north and put
``clk`` on Metal5 in a copy of the 2.0 floorplan database; the comparison
failed with both faults named and ``PINS FAIL: 2 differences``, and a missing
database failed with ``PINS FAIL: no database at ...``. The case of a
database without pins was not tried.
