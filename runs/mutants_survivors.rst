.. ===========================================================================
.. mutants_survivors.rst : bench check for the surviving mutants
.. ===========================================================================

=====================================================
Run record: bench, coverage and mutants, survivors
=====================================================

1 Run
=====

The mutant check of run signoff_full4 left three survivors of its draw, all
within the bar. The testbench was given a new check in ``test=reset_core``
for one of them, and the other two were shown to change no port. Then
``signoff run signoff/aberration_corrector.toml --only bench,coverage,mutants
-j 3`` ran at commit 1549d8d with the RTL unchanged since its freeze.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 958 s
   PASS  coverage     3 of 3 items passed, 968 s
   PASS  mutants      2 of 2 items passed, 1452 s
           note: survivor 19 (all): rtl/profile_unit.sv:186: profile.mean_count is never reset
           note: survivor 103 (control): rtl/beamsum_store.sv:93: beamsum.read_memory stuck at 1
   SIGNOFF PARTIAL aberration_corrector (not signed off): 3 passed; not run: ...

2 Configuration transfer start
==============================

The survivor held the register-write term of the configuration request low.
A write that finds no transfer in flight then starts its transfer one
``pclk`` edge late, through the pending flag. Every run still passed, because
the bench checked the use of a write only against the 20-cycle bound of the
interface, which the late start still meets.

The specification gives the transfer exactly: one edge to start, two edges of
the receiving clock to be seen and one to be captured. After a core reset the
first copy that the core captures raises ``in_ready``, which is a register,
at the next edge. ``test=reset_core`` now resets the core at its minimum
length with ``pclk`` at a fixed phase to ``clk``, completes a GAIN write so
that its transfer starts 104 ns after the release (crossing idle, restart
exchange not yet answered) and 4.3 ns after a ``clk`` edge, and fails unless
``in_ready`` rises at exactly the fourth ``clk`` edge after that start. The
RTL gives 4. The mutant, applied by hand to a copy of the RTL, gives 6, and
the sign-off's own mutant run of ``test=reset_core`` prints the same lines:

.. code-block:: text

   write after rst_n: transfer start 104.2 ns after the release, 4.33 ns after a clk edge, in_ready at clk edge 6
   BENCH FAIL  108973.924 ns  cycle 12531  in_ready rose at clk edge 6 after the transfer start, expected 4

The count from the release of ``rst_n`` alone was not used, because the
restart exchange that sets it does not pass through the write term.

3 Equivalent survivors
======================

The reset of the profile unit's mean counter can be dropped without effect.
The counter is read only in the mean-removal state, the state that leads
there loads it with zero, and a core reset returns the unit to idle.

The load enable of the beamsum broadcast's leg registers can be held high
without effect at the ports. The legs then copy the capture register in every
cycle instead of two cycles after each read. The macro output changes only at
a read, so the legs differ only between a core reset and the first read after
it (zero against the last word read, or the power-up output). A lane's lag
chain takes such values only ahead of a pass, where they meet channel
operands of zero, and they have left the chain when the pass restarts its
sums at index M - 1. A bench check on the leg registers would have to reach
inside the design, which the sign-off's bench rules exclude, and the
mutated design that the check simulates is flattened.

Both mutants were applied by hand to a copy of the RTL and every run of the
bench was repeated from two random start states with a running hash of all
outputs, sampled at every ``clk`` and ``pclk`` edge. The hashes equalled those
of the unchanged RTL in all 24 runs for each mutant. The same comparison
showed the configuration mutant at the ports in ``test=reset_core`` and
``test=reset_apb`` only.

4 Figures
=========

The figures of the function checks are given in the following table.

=============================== ==================== ====================
Figure                          signoff_full4        mutants_survivors
=============================== ==================== ====================
Bench items                     16 of 16             16 of 16
Mutants caught, all             29 of 30 (96.7%)     29 of 30 (96.7%)
Mutants caught, control         18 of 20 (90%)       19 of 20 (95%)
Coverage, lines                 99.4%                99.4%
Coverage, branches              99.0%                99.0%
Iteration cycles (workload)     10,236               10,236
RTL simulation, twelve runs     23.2 s               27.7 s
=============================== ==================== ====================

The new check adds 45 us of simulated time to ``test=reset_core`` (612 us
against 567 us, 0.2 s), mostly the settling after its reset. The twelve runs
took 27.7 s against 23.2 s, on a machine that was running the mutant
simulations beside them, which stays within the bench's limit of 40 s.

5 Not checked
=============

Gate-level simulation was not repeated with the new check, and the whole
sign-off was not run again. The edge from the capture to ``in_ready`` rests
on ``in_ready`` being a register, which the specification states without
giving that edge.
