.. ===========================================================================
.. stage_hashes.rst : stage hashes over sourced constraints, relative paths
.. ===========================================================================

==============================================================
Run record: stage hashes over sourced constraints and folders
==============================================================

1 Finding
=========

In release 1.0 the Makefile's stage hashes covered the flow SDC but not the
files that it sources (``constraints/func.sdc``, ``constraints/common.tcl``,
``constraints/crossings.tcl`` and the sign-off's ``sdc.tcl``), so a change
there reran no stage, and they listed each file by its absolute path, so that
a checkout in another folder reran every stage.

2 Fix
=====

- ``CONSTRAINTS`` (``constraints/flow.sdc``, ``func.sdc``, ``common.tcl``,
  ``crossings.tcl``) is an input of every stage from synthesis to the ECO
  stages and the views.
- Each stage whose session reads the SDC also hashes the sign-off's
  ``sdc.tcl`` by content, under the label ``sign-off sdc.tcl``
  (``SIGNOFF_SDC``), since its path lies outside the checkout.
- Every path is written relative to the checkout. The synthesized netlist,
  whose source attributes name the checkout's folder, is hashed by the
  floorplan stage without those lines.
- The results' SDC files source the flow SDC through ``CONSTRAINTS_SDC``, so
  that no result names the checkout's folder.
- ``make stale`` prints, for each stage, whether its inputs equal those of its
  last run.

3 Runs (stage_hashes)
=====================

The build folder of run release_rebuild (``make eco`` from an empty folder in
one checkout at commit 772b0d5) was linked from a clone of commit 1fdf911,
whose stage inputs are the same, in another folder. All lines are ``make -s
stale`` in that clone:

.. code-block:: text

   second clone as it is           kit ... eco: current (views, libeco: never ran)
   one comment line appended to
   constraints/crossings.tcl       kit current; synth, floorplan, gplace, place, cts, grt,
                                   route, final, eco: inputs changed
   the file restored               kit ... eco: current
   SIGNOFF_SDC = a copy of sdc.tcl
   with one line added             synth ... eco: inputs changed
   SIGNOFF_SDC = an equal copy
   in another folder               kit ... eco: current

With the changed ``crossings.tcl``, ``make -n synth`` prints the synthesis
commands; with the file restored it prints none. The sign-off's own file was
not changed for this: ``SIGNOFF_SDC`` named the copies. Run signoff_1p1
(``make signoff`` in the first checkout on the same folder) then reran no
stage up to the release ECO.

4 Not run
=========

No stage was actually rerun on a changed constraint file; ``make -n`` and
``make stale`` show the decision, which the same sums drive.
