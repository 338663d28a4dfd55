.. ===========================================================================
.. assertion_reset.rst : RTL assertions from the first core reset
.. ===========================================================================

=========================================================
Run record: RTL assertions from the first core reset
=========================================================

1 Finding
=========

With a random initial state (Verilator's ``+verilator+rand+reset+2``), the
RTL assertion ``slot_not_missed`` of the peak interpolator fired at 4 ns,
before the bench applies the core reset, and ``reload_after_move`` of the
beam reformer did the same with another seed. The state before the first
reset is no state of the design, so both checks counted too early. The
sign-off's bench runs started from zeros and did not show it.

2 Fix
=====

``rtl/peak_interpolator.sv`` and ``rtl/beam_reformer.sv`` keep the assertion
blocks of release 1.0 under ``ifdef SYNTHESIS`` and add, for simulation only,
a flop ``reset_seen`` that the first cycle with ``rst_n`` low sets, and that
gates every assertion of the block. The directive takes the place of a blank
line, so that the source line numbers, which synthesis writes into the
netlist's attributes, stay as they were.

The sign-off configuration gains two bench runs from a random initial state
(``[[extra_bench]]`` of ``signoff/aberration_corrector.common.toml``), which
its coverage and mutant checks execute:

- ``+test=reset_core +verilator+rand+reset+2 +verilator+seed+3``
- ``+test=reset_both +seed=1 +verilator+rand+reset+2 +verilator+seed+5``

The seeds are the ones under which the release 1.0 RTL fails, one for each
assertion.

3 Runs
======

assertion_oldrtl: ``signoff run signoff/aberration_corrector.toml --only
coverage -j 4`` with the two RTL files of release 1.0 (commit 49d6825) and
the configuration of commit 1fdf911. The check fails, as it should:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 371 s
   run test=reset_core,verilator+rand+reset+2,verilator+seed+3 of aberration_corrector_tb does not pass:
   %Error: peak_interpolator.sv:253: Assertion failed in aberration_corrector_tb.dut.interpolator.slot_not_missed
   (log of test=reset_both,seed=1,verilator+rand+reset+2,verilator+seed+5)
   [4000] %Error: beam_reformer.sv:476: Assertion failed in aberration_corrector_tb.dut.reformer.reload_after_move

ci_trial_1p1: ``.ci/run`` on a clean clone of commit 1fdf911 with an empty
HOME, which runs the sign-off's bench, coverage and mutant checks on the new
RTL. Both random-start runs print ``BENCH PASS``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 341 s
   PASS  coverage     3 of 3 items passed, 347 s
   PASS  mutants      2 of 2 items passed, 679 s
   ci: 9 passed, 0 failed

assertion_synth: ``make synth`` of both RTL versions (release 1.0's two
files in one checkout, commit 772b0d5's in another). The synthesized
netlists ``1_2_yosys.v`` and ``1_synth.v`` are equal once each checkout's
folder name in the source attributes is replaced by one word (SHA-256
``19b645551b8a59ba...`` for both), and equal without the source attributes
(``8e596ae29492dbf2...``), which the floorplan stage hashes. So no layout
stage reruns for the fix.

4 Not run
=========

The random-start runs execute in the coverage and mutant checks only; the
sign-off's bench check runs the twelve runs of ``design.json``, which start
from zeros. Other seeds were not swept.
