.. ===========================================================================
.. specification.rst : design specification of the corrector
.. ===========================================================================

==================================================
Aberration corrector: design specification
==================================================

1 Design
========

The aberration corrector estimates and removes the per-channel delay errors
of one receive beam of the cardiac ultrasound receive path. The receive
beamformer delivers a focused RF segment of 128 samples from each of 64
channels. The block stores the segment, forms a beamsum of all channels at
their current delay corrections, cross-correlates every channel against that
beamsum over lags of plus and minus 16 samples, refines each channel's peak
by parabolic interpolation and updates a 64-entry delay profile. Up to four
such iterations run, and the corrected profile and the beamsum formed with it
leave on the result stream. An APB3 slave sets the gain, the convergence
threshold and the iteration limit.

The block is one flat level, ``aberration_corrector``, in IHP SG13G2
restricted to the approved cell list (section 11), with nine single-port SRAM
macros. It runs from a 115 MHz core clock ``clk`` and a 50 MHz APB clock
``pclk``. The ports, registers and the exact arithmetic are given in the
interface document (Aberration corrector: interface). This document gives
the organisation that implements them, the schedule, the memories, the
floorplan and clocking, and the sizes and margins derived from them.

The size parameter is ``MACS_PER_LANE``, the number of lag multiply
accumulators in each correlator lane. It is set at the first synthesis to the
value between 4 and 6 whose cell count comes nearest 31,000 (section 12).

2 Units
=======

The units are listed in the following table. Each is one module in one
file.

===================== ==========================================================================
Unit                  Function
===================== ==========================================================================
``input_stage``       Skid buffer, beat and depth counters, framing check, write port to the banks
``segment_bank`` (8)  One 512x32 macro with its access multiplexer and read capture register
``beam_reformer``     Reform sequence, shifted addresses, two 8-input adder trees, 16 accumulators,
                      holding register, beamsum writes
``beamsum_store``     The 256x32 macro, its capture register and the root and leg registers of the
                      broadcast
``correlator_lane``   Channel addresses, lag register chain, lag MACs, result capture, peak tracker
(8)
``lag_mac``           8x8 signed product register and 24-bit accumulator
``peak_interpolator`` Parabolic interpolation with a sequential divider, shared by the eight lanes
``profile_unit``      64-entry profile, per-channel update, mean removal, clamp, convergence test
``sequencer``         Phase control, iteration count, configuration capture, iteration timer
``result_output``     Result packet and skid buffer
``apb_registers``     APB3 slave and register file
``config_crossing``   Configuration and status crossings and the status counters
Wrappers              ``sram_512x32``, ``sram_256x32``, ``clock_gate``, ``synchronizer``,
                      ``reset_synchronizer``
===================== ==========================================================================

3 Data flow
===========

3.1 Load
--------

Beat n = 8d + g of a segment carries channels 8g to 8g+7 at depth d. It is
written to all eight banks in one cycle: bank k receives channel 8g+k at word
64g + d/2, in the lower half for even d and the upper half for odd d, through
the bit mask. The write port is registered in ``input_stage`` and once more at
each bank, because the banks lie up to 2 mm from the west edge.

3.2 Reform
----------

The reformer forms :math:`B[d] = \sum_c x_c[d - s_c]` in eight blocks of 16
depths. For each block and each channel slot g it reads nine consecutive
words from every bank, starting at word :math:`\lfloor(16k - s_c)/2\rfloor` of
the channel. Nine words hold 18 samples, so the 16 samples of the block are
present whatever the parity of the shift. A bank with an odd shift keeps the
previous word, so that each cycle delivers the samples of depths 2m and 2m+1
of the block from every bank. Two 8-input adder trees sum the two depths over
the eight banks, and the sums are added to 2 of 16 accumulators. After the
eight slots (72 reads) the block's 16 sums move to a holding register, so the
accumulators can start the next block at once while the beamsum writes drain
during the following 72 cycles. A sample index outside 0 to 127 is replaced
by zero, and the word address is held within the channel's 64 words, so no
access reaches another channel.

Every reform writes all 160 beamsum words: 16 guard zeros, the 128 sums
sign-extended from 22 to 32 bits, and 16 guard zeros. The guard words are
written in cycles in which the beamsum SRAM is otherwise idle, because the
SRAM powers up with arbitrary contents.

3.3 Correlation
---------------

The eight lanes run in lockstep. Lane l takes channel 8g+l in channel slot
g, so each lane reads only its own bank. For each channel a lane runs
:math:`P = \lceil 33/M \rceil` passes of :math:`128 + M - 1` cycles, where M is
``MACS_PER_LANE``. Pass j covers lags :math:`L_0` to :math:`L_0 + M - 1` with
:math:`L_0 = \min(-16 + jM, 17 - M)`, so no pass reads outside beamsum words 0
to 159. In a pass the beamsum words :math:`16 + L_0 + t` stream past the
lanes and shift through a lag register chain of M stages, while the lane's
own channel samples arrive M - 1 cycles behind, so that MAC m meets
:math:`b[d + L_0 + m]` with :math:`a_c[d]`. Passes run back to back with no
idle cycle.

The beamsum path has four register stages from the address to a lane's
first lag register: the address register, the capture register at the SRAM
pins, a root register near the SRAM and one leg register for each leg of the
L. The channel address of a lane issues two cycles after the beamsum address,
so both operands reach the MACs in the same cycle.

At the end of a pass the M accumulators move to a result register, and the
peak tracker takes the M lags in ascending order during the next pass. The
tracker keeps the largest value, its lag and its two neighbours. A lag that
an earlier pass already delivered is ignored, so every lag from -16 to 16 is
taken once.

3.4 Interpolation and update
----------------------------

When a channel slot ends, the eight lanes hand their peaks to the shared
interpolator, which computes :math:`\delta = \operatorname{trunc}(128N/D)` with
a sequential divider while the lanes run the next slot. The profile unit
applies each channel's update as its refined peak arrives and tracks the sum
and the extremes of the updates. After the last slot it removes the mean from
all 64 entries, clamps them, and compares the largest update with the
threshold.

3.5 Output
----------

After the final reform the block releases the banks to the next segment and
sends the packet: 16 beats of profile read from the profile unit and 64 beats
of beamsum read from the beamsum SRAM, two words a beat.

4 Schedule and cycle budget
===========================

A segment passes through load, iterations of reform, correlation and update,
a final reform with the corrected profile, and output. Load of the next
segment overlaps the output of the previous one, because load writes only the
banks. The first reform of the next segment waits until the previous packet's
last beat has been accepted, because reform and update write the beamsum SRAM
and the profile that output reads. Every SRAM is used by one phase at a time,
so no access arbitration is needed.

The cycles of one iteration are derived in the following table for
``MACS_PER_LANE`` = 4, 5 and 6. The limit is 10,500 cycles.

=============================================== ======== ======== ========
Phase                                           M = 4    M = 5    M = 6
=============================================== ======== ======== ========
Reform, 8 blocks of 72 reads, pipeline, drain   about 720 about 720 about 720
Passes per channel, :math:`\lceil 33/M \rceil`   9        7        6
Cycles per pass, 127 + M                        131      132      133
Correlation, 8 slots x passes x cycles          9,432    7,392    6,384
Interpolation of the last slot, mean removal    about 220 about 220 about 220
Iteration total                                 10,372   8,332    7,324
=============================================== ======== ======== ========

At M = 4 the margin is about 130 cycles, so the passes must run back to back
and the reform must read two samples per access. A reform that read one
sample per access would take 1,024 cycles and exceed the limit. At M = 3 an
iteration would take about 12,300 cycles, so 3 is not used. The workload run
of the testbench reads the measured figure from the CYCLES register.

5 Memories
==========

The memories are listed in the following table. Their BIST ports are tied
inactive and ``A_DLY`` is tied high.

============== ================================ =============== ======================================
Memory         Macro                            Size (um)       Contents
============== ================================ =============== ======================================
Banks 0 to 7   RM_IHPSG13_1P_512x32_c2_bm_bist  416.64 x 191.34 Bank b: channels b, b+8 to b+56, 64
                                                                words each; word w holds depths 2w
                                                                (bits 15:0) and 2w+1 (bits 31:16)
Beamsum        RM_IHPSG13_1P_256x32_c2_bm_bist  416.64 x 118.78 Words 0 to 15 and 144 to 159 zero,
                                                                word 16+d holds B[d] sign-extended
============== ================================ =============== ======================================

The nine macros cover 8 x 79,720 + 49,489 = 687,248 um2. The read data of
every macro is captured by a register at its pins with no logic in between.
The 512x32 access takes 6.4 to 6.6 ns at the slow corner, which leaves about
1.3 ns of the 8.695 ns period after 0.26 ns of uncertainty and the 5% derate.

6 Clocks, resets and crossings
==============================

6.1 Clocks
----------

The clocks by mode are given in the following table. Every clock carries
0.26 ns of setup and 0.05 ns of hold uncertainty, and 5% derates apply early
and late.

========= ================== ===========
Clock     func               shift
========= ================== ===========
``clk``   8.695 ns (115 MHz) 40 ns
``pclk``  20 ns (50 MHz)     40 ns
========= ================== ===========

Each lane has a clock gate (``sg13g2_slgcp_1`` behind ``clock_gate``) for its
MACs and lag registers, enabled during correlation, and the reformer has one
for its accumulators, enabled during reform. The gate's test enable is
``scan_en``, and ``scan_mode`` forces the gate open.

6.2 Resets
----------

Each clock has its own reset. A reset synchronizer of two stages samples the
raw reset as data, so the internal reset both asserts and releases at a clock
edge of its own domain. No register can then load a partial value because a
reset arrived inside its setup window, which matters most for the register
that loads the held configuration bus. The raw reset reaches nothing but the
synchronizer. ``scan_mode`` bypasses the synchronizers.

The minimum reset length is 4 cycles of the reset's own clock. Two cycles are
needed for the synchronizer to take the assertion, and the internal reset then
clears every register of the domain in one edge. The crossings need no longer
reset, because each side recovers through the forced transfers of section 6.3
after the release.

6.3 Crossings
-------------

Configuration moves from ``pclk`` to ``clk`` as a held bus of 28 bits
(gain, threshold, iteration limit and a restart mark), qualified by a toggle
request through a two-stage synchronizer and acknowledged by a toggle back.
Status returns the same way. No other signal crosses. The held bus is a
register of its own, loaded only when a transfer starts and cleared by neither
reset, so a reset never changes it under a capture. The end of either reset
starts a transfer marked as a restart in its own direction, and the other side
answers a marked transfer with a transfer of its own. Both copies are
therefore refreshed after either reset, and ``in_ready`` stays low until the
core holds a copy taken after its own reset.

A transfer takes at most 1 ``pclk`` cycle to start, 3 ``clk`` cycles to be
seen and captured, and 3 ``pclk`` cycles for the acknowledge, so a forced
exchange after a reset completes within about 12 ``pclk`` cycles. The
interface document gives 20 ``pclk`` cycles as the bound.

7 Floorplan
===========

The core outline is an L. Its bounding box is 2,570 um by 1,285 um, with the
northeast quadrant (x above 1,285 um and y above 642 um) left to the transmit
pulser controller. The L core covers 2,570 x 1,285 - 1,285 x 643 =
2,476,195 um2. At the planned 54% utilization the cells and macros take
1,337,145 um2, which leaves 649,897 um2 for standard cells. The regions are
given in the following table.

============ ========================= ====================================================
Region       Extent (um)               Contents
============ ========================= ====================================================
Corner block x 0 to 1,285, y 0 to 642  ``input_stage`` at the west edge, the beamsum SRAM on
                                       the south edge below the inside corner with its pins
                                       north, reformer, interpolator, profile unit and
                                       sequencer around the inside corner, result output
                                       and APB at the southwest
West leg     x 0 to 1,285, y 642 to    Banks 0 to 3 in two rows at the west end (upper row
             1,285                     on the north edge, pins south; lower row pins north),
                                       lanes 0 to 3 between the rows and toward the corner
South leg    x 1,285 to 2,570, y 0 to  Banks 4 to 7 in two rows at the east end (on the
             642                       notch edge, pins south; on the south edge, pins
                                       north), lanes 4 to 7 between them and to the west
============ ========================= ====================================================

Macros are placed in R0 or MX only, so that their Metal4 supply pins run
vertically and cross the Metal5 straps. The inputs ``in_*`` sit on the corner
block's west edge. The result stream and the APB sit on the south edge west of
the beamsum SRAM, ``clk`` and ``rst_n`` on the south edge just east of it, and
the scan ports between them and the south leg's banks. No pin lies within a
macro's span and halo, and no pin sits on the north, east or notch edges.

8 Power grid
============

The grid uses Metal1 followpins, horizontal Metal5 straps and vertical
TopMetal1 straps. TopMetal2 belongs to the chip. Metal5 straps also cross every
macro over its whole height, because the macros' Metal4 ``VDDARRAY!`` pins
start 45.5 um from the pin edge while ``VDD!`` and ``VSS!`` run the full
height. The TopMetal1 straps are the block's supply pins. The notch has no
grid. Static IR drop must stay within 3% per rail, measured with feed points
where the chip's TopMetal2 straps cross the block's TopMetal1 straps.

9 Scan
======

Every flip-flop is replaced by its scan twin and stitched into 16 chains: 15
on ``clk``, balanced in length, and one on ``pclk``. No chain mixes clocks,
because the approved list has no lockup latch, and no chain ends on the first
stage of a synchronizer. ``scan_mode`` bypasses the reset synchronizers and
opens the clock gates.

10 Timing
=========

The critical timing relations are given in the following table.

============================== ==================================================================
Path                           Plan
============================== ==================================================================
Bank read                      6.4 to 6.6 ns access, capture register at the pins
Beamsum address to lag chain   4 cycles, channel addresses 2 cycles later
Lag MAC accumulate             16-bit product register into a 24-bit sum in one cycle
Input ports                    3.5 ns outside leaves about 4.5 ns to registers at the west pins
Output ports                   3.9 ns outside, registers at the south pins
APB                            10 ns in and out, responses from registers loaded in setup
Corner crossings               one register stage a millimetre
============================== ==================================================================

11 Cell list
============

The approved list is the SG13G2 standard-cell library less the withdrawn
cells. Qualification withdraws the drive-1 variants of three- and four-input
gates and of AOI and OAI gates, because of weak-stack mismatch at the slow
corner, the delay cells, the tristate buffers and inverters and the bus
holder, and every latch outside the integrated clock gates. The kit's only
four-input multiplexer, ``sg13g2_mux4_1``, is a drive-1 four-input gate and is
withdrawn with them. The table lives in the flow as one list that both the
view filter and the netlist check read. The clock gates, the antenna diode and
the tie, fill and decap cells stay approved. Hold is fixed with buffers alone.

12 Size
=======

The size is counted at the first synthesis and recorded here with the value
of ``MACS_PER_LANE`` that it fixed.
