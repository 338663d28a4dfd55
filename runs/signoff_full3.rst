.. ===========================================================================
.. signoff_full3.rst : whole sign-off run on the channel floorplan
.. ===========================================================================

==================================================
Run record: whole sign-off run, channel floorplan
==================================================

1 Run
=====

``signoff run signoff/aberration_corrector.toml -j 12 --record`` ran whole
on the database of run eco_channel (commit 798d859 of the ECO stage on the
routed database of run route_channel), with the feed points of
``scripts/power_sources.tcl``. It took 27 minutes, DRC included.

2 Results
=========

The results against the run before the channel are given in the following
table.

=============== ====================================== ======================================
Check           signoff_full2                          signoff_full3
=============== ====================================== ======================================
slack           setup -0.017 ns, shift hold -0.019 ns  pass: setup +0.354 ns, hold +0.021 ns
electrical      84 slew, 66 capacitance pins           2 capacitance pins (317.6 fF against
                                                       300 fF, 65.9 fF against 64 fF)
clocks          one pin at 492 ps (typical)            pass: worst clock pin 98.7 ps
drc             not finished (drc1 passed)             pass
everything else pass (after crossings1)                pass
=============== ====================================== ======================================

The slack, clocks and electrical checks also failed for the rows of
``signoff/pending`` under which nothing failed any more, as the tool asks
for such rows to be removed. The run wrote the first ``runs/signoff.csv``.

3 The two capacitance pins
==========================

``bank_write_data[1]`` runs from the input stage at the west edge
(y = 159 um) to bank 0's write register (y = 1,017 um), 0.86 mm apart, and
goes through the channel, 283 fF with the flow's extraction rules. The
beamsum SRAM's ``A_DOUT[12]`` drives 0.25 mm of wire to its capture register,
58.8 fF. The sign-off's slow corner takes the rules' capacitance times 1.12,
which the ECO stage did not, so both nets stood under their limits there.
The ECO stage now reads the routed SPEF scaled for each corner as the
sign-off scales it (``scripts/scale_spef.py``: 1.12 at slow, 0.88 at fast),
and puts its driver buffers at the driver pin rather than at the cell's
origin.
