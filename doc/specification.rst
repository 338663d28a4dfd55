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
macros. It runs from a 125 MHz core clock ``clk`` (the speed grade of
release 2.0, section 6.1) and a 50 MHz APB clock ``pclk``. The ports, registers and the exact arithmetic are given in the
interface document (Aberration corrector: interface). This document gives
the organisation that implements them, the schedule, the memories, the
floorplan and clocking, and the sizes and margins derived from them.

The size parameter is ``MACS_PER_LANE`` (M below), the number of lag
multiply-accumulators in each correlator lane. The first synthesis set it to
4 (section 12).

2 Units
=======

The units are listed in the following table. Each is one module in one
file.

======================= ==========================================================================
Unit                    Function
======================= ==========================================================================
``input_stage``         Registered ready, beat counter, framing check, write registers to the banks
``segment_bank`` (8)    One 512x32 macro, bank-side registers of the write and reform ports,
                        access multiplexer, read capture register, gather register
``beam_reformer``       Reform sequence, shifted addresses, two 8-input adder trees, accumulator
                        ring, holding register, guard and sum writes to the beamsum SRAM
``beamsum_store``       The 256x32 macro, its correlation address register, the capture register
                        at its pins (root of the broadcast) and one leg register per leg
``correlator_lane`` (8) Pass control input registers, pass counter, channel addresses, lag
                        register chain, M lag MACs, peak tracker
``lag_mac``             Half and valid select registers on the ungated clock, operand
                        multiplexer, 8x8 signed product register and 24-bit accumulator
``peak_interpolator``   Leg registers, parabolic interpolation with a sequential divider, shared
                        by the eight lanes
``profile_unit``        64 profile entries, shift row, per-channel update, mean removal, clamp,
                        convergence test
``sequencer``           Segment phases, iteration count, configuration capture, pass stream,
                        iteration timer
``result_output``       Packet read sequence, beat assembly, output register
``apb_registers``       APB3 slave and register file
``config_crossing``     Configuration and status crossings and the status counters
Wrappers                ``sram_512x32``, ``sram_256x32``, ``clock_gate``, ``synchronizer``,
                        ``reset_synchronizer``
======================= ==========================================================================

3 Data flow
===========

3.1 Load
--------

Beat n = 8d + g of a segment carries channels 8g to 8g+7 at depth d. It is
written to all eight banks in one cycle: bank k receives channel 8g+k at word
64g + d/2, in the lower half for even d and the upper half for odd d, through
the bit mask. The write port is registered in ``input_stage`` and once more at
each bank, because the banks lie up to 2 mm from the west edge.

``in_ready`` is a register. It is computed one cycle ahead from the beat
count, so it falls on the edge that accepts beat 1,023 and no beat is taken
while the store is full. The store is full from the last beat of a segment
until the end of that segment's final reform. The write data registers load
whenever ``in_ready`` is high, so ``in_valid`` drives only a few flip-flops
from its pin.

3.2 Reform
----------

The reformer forms :math:`B[d] = \sum_c x_c[d - s_c]` in eight blocks of 16
depths. For each block k and each channel slot g it reads nine consecutive
words from every bank, starting at word :math:`\lfloor(16k - s_c)/2\rfloor` of
the channel. Nine words hold 18 samples, so the 16 samples of the block are
present whatever the parity of the shift. A bank with an odd shift keeps the
previous word, so that each read after the first delivers depths 2m and 2m+1
of the block from each bank. A word outside the 64 words of the channel is
not read and enters the trees as zero, so no access reaches another channel.

The read pipeline is given in the following table, in cycles after the read
counter advances.

===== ====================================================================
Cycle Stage
===== ====================================================================
1, 2  Shift row of the slot selected and registered in ``profile_unit``
3     Bank address register in ``beam_reformer``
4     Bank-side register in ``segment_bank``
5     Macro access
6     Read capture register at the bank pins
7     Gather register, zero for a word that was not read
8     Input register of the adder trees, holding this and the previous word
9     Two 4-input partial sums per depth
10    8-input sums of depths 2m and 2m+1
11    Accumulator ring
===== ====================================================================

The accumulators form a ring of nine pairs of 22-bit registers that turns
on each cycle of a reform: eight pairs for depths 2m and 2m+1 and one bubble
pair that takes the first read of each slot. A pair is reloaded with zero in
slot 0 of each block. After the eighth slot the 16 finished sums move to a
holding register, one cycle before pair 0 of the next block reloads, and
drain to the beamsum SRAM one word a cycle. The drain has the whole next
block of 72 reads as slack. The assertion ``reload_after_move`` checks that
no pair reloads before its block has moved.

Every reform writes all 160 beamsum words: 16 guard zeros, the 128 sums
sign-extended from 22 to 32 bits, and 16 guard zeros. The 32 guard words are
written in the first 32 cycles of the reform, before the first block drains,
because the SRAM powers up with arbitrary contents. A reform takes 576 read
cycles (8 blocks of 8 slots of 9 reads) and 29 cycles of pipeline and final
drain, 605 cycles in all.

3.3 Correlation
---------------

The eight lanes run in lockstep from one pass stream of the sequencer. Lane l
takes channel 8g+l in channel slot g, so each lane reads only its own bank.
For each channel a lane runs :math:`P = \lceil 33/M \rceil` passes of
:math:`127 + M` cycles. Pass j covers lags :math:`L_0` to :math:`L_0 + M - 1`
with :math:`L_0 = \min(-16 + jM, 17 - M)`, so no pass reads outside beamsum
words 0 to 159. In a pass the beamsum words :math:`16 + L_0 + i` for
i = 0 to 126 + M stream past the lanes and shift through a lag register chain
of M stages, while the lane reads depth d = i - (M - 1) of its channel, so
that MAC m meets :math:`b[d + L_0 + m]` with :math:`a_c[d]`. Depths below 0
and samples outside 0 to 127 are not read and enter the MACs as zero. Passes
run back to back with no idle cycle.

The stages of the two operand paths are given in the following table, in
cycles after the sequencer registers stream index i. The first two channel
stages act at the start of a pass, after which the lane counter runs two
cycles behind the stream.

===== ========================================== =======================================
Cycle Beamsum path                               Channel path
===== ========================================== =======================================
1     Correlation address register at the SRAM   Pass control input registers in the lane
2     Macro access                               Lane pass counter
3     Capture register at the SRAM pins (root)   Channel address register
4     Leg register, one for each leg of the L    Macro access
5     Lag register 0 in each lane                Capture register at the bank pins, half
                                                 and valid registers in each MAC
6     Lag register k at cycle 5 + k              Product register in each MAC
7                                                Accumulator
===== ========================================== =======================================

The beamsum therefore reaches the first lag register four cycles after the
address register at the SRAM, and the channel address issues two cycles
after it. Each MAC holds its own copy of the half and valid bits of the read
word and selects its 8-bit operand from the captured word itself, so that no
select register drives the operand multiplexers of more than one MAC. A pass restarts the sums at lane index M - 1. The M - 1 products
before it are zero, so the sums keep their finished values for the M cycles
after the pass ends, and no result register is needed.

In those M cycles the peak tracker walks the M sums in ascending lag. It
takes a lag only when it is the next one expected, so the lags that the last
pass of a channel repeats are ignored and every lag from -16 to 16 is taken
once. A lag replaces the best only when strictly greater, so the lowest of
equal lags wins. The tracker keeps the best value, its lag, the value taken
before it and the value taken after it. At lag -16 the left neighbour is zero,
which is never used because the offset at an edge lag is zero.

3.4 Peak interpolation
----------------------

When the last walk of a channel slot ends, the lanes raise their peaks and
the shared interpolator takes lanes 0 to 7 in turn. For each lane it spends
13 cycles: one to select the lane through the leg register of its leg, one
to form :math:`a = C(L_p) - C(L_p - 1)` and :math:`b = C(L_p) - C(L_p + 1)`,
one for N = a - b and D = a + b, one for the magnitude and sign of N, eight
steps of a restoring divider that give :math:`\lfloor 128|N|/D \rfloor` with
one integer and seven fraction bits, and one to hand the refined peak
:math:`e = 256 L_p + \delta` to the profile unit. The offset is forced to zero
at an edge lag and for D of zero or less. The channel has a valid peak when
:math:`C(L_p) > 0`.

A lane overwrites its peak at the first walk of its next channel, 127 cycles
after the peaks are raised whatever the value of M (a pass of 127 + M cycles less
the walk of M cycles). The interpolator reads lane 7 at cycle 93, which leaves
34 cycles of margin. The assertions ``peak_still_held`` and
``slot_not_missed`` in ``peak_interpolator`` check the deadline and that the
eight lanes are done before the next slot's peaks arrive.

3.5 Profile update
------------------

The 64 profile entries are 16-bit registers with load enables (1,024
flip-flops). A clear loads zero into all of them in one cycle. A row of eight
whole-sample shifts, :math:`s = \lfloor(p + 128)/256\rfloor`, is read for the
reformer or the lanes two cycles after its slot is selected.

Each refined peak is accepted when the unit is idle and takes 13 cycles: the
accept, the difference :math:`256 s + e - p`, nine shift-and-add steps of the
9-bit gain, the rounding and the write of p + u. The sum and the largest and
smallest update are kept as the updates arrive. A channel without a valid peak
counts as u = 0. After the 64th update the unit computes the mean, then passes
once over the 64 entries, writing :math:`\min(4096, \max(-4096, p - m))` back,
and takes the convergence decision from the extremes of the updates. The
mean removal takes 66 cycles. Until it runs, the entries may hold unclamped
values within 16 bits.

3.6 Sequencer and status
------------------------

The sequencer phases are given in the following table.

=============== ==================================================================
Phase           Action and exit
=============== ==================================================================
IDLE            Starts a segment when one is loaded, the previous packet has been
                accepted and the core holds a configuration. It captures GAIN,
                THRESHOLD and ITER_LIMIT, clears the profile and starts the reform.
REFORM          Ends when the reformer has written its last word
SETTLE_ROW      4 cycles, so that the shift row of slot 0 reaches the lanes
CORRELATE       8 slots of P passes, back to back
UPDATE          Ends when the profile unit has removed the mean. The next reform
                starts at once.
FINAL_REFORM    Reform with the updated profile. At its end the store is released,
                the packet starts and the status is handed over, all in one cycle.
=============== ==================================================================

An iteration limit of 0 goes from IDLE to FINAL_REFORM. The iteration timer
starts at 1 on the edge that starts the reform and counts until the profile
unit finishes, saturating at 16,383. The longest iteration of the segment is
reported as CYCLES. The status counters in ``config_crossing`` take the
segment one cycle after the final reform ends and start a status transfer
(section 6.3).

3.7 Output
----------

The result output reads the profile through the read port of the profile
unit, four entries a beat, and the beamsum SRAM, two words a beat. A beat is
assembled in full before it moves to the output register, and the reads of
the next beat start only then. The interface document gives the packet's
length in cycles (section 6.1). ``out_valid``, ``out_data`` and
``out_last`` come from the output register and hold until the beat is
accepted.

4 Schedule and cycle budget
===========================

A segment passes through load, iterations of reform, correlation and update,
a final reform with the corrected profile, and output. Load of the next
segment overlaps the output of the previous one, because load writes only the
banks. The first reform of the next segment waits until the previous packet's
last beat has been accepted, because reform and update write the beamsum SRAM
and the profile that output reads. Every SRAM is used by one phase at a time,
so no access arbitration is needed.

The cycles of one iteration are given in the following table. The totals
were measured by the iteration timer (CYCLES register) in simulation of the
RTL at each value of M. The limit is 10,500 cycles.

============================================== ======== ======== ======== ========
Phase                                          M = 3    M = 4    M = 5    M = 6
============================================== ======== ======== ======== ========
Reform, 576 reads, pipeline, drain             605      605      605      605
Settling of the slot 0 row                     4        4        4        4
Passes per channel, :math:`\lceil 33/M \rceil` 11       9        7        6
Cycles per pass, 127 + M                       130      131      132      133
Correlation, 8 slots x passes x cycles         11,440   9,432    7,392    6,384
Last walk, last slot's 8 updates, mean removal 194      195      196      197
Iteration, measured                            12,243   10,236   8,197    7,190
============================================== ======== ======== ======== ========

At M = 4 the margin is 264 cycles, so the passes must run back to back and
the reform must read two samples per access. A reform that read one sample
per access would take about 1,024 cycles and exceed the limit. M = 3 misses
the limit and is not used. The workload run of the testbench reads the figure
from the CYCLES register and prints ``FIGURE iteration_cycles 10236``.

From the later of its last input beat and the acceptance of the previous
packet's last beat, a segment takes C x N + 616 to 620 cycles to its first
result beat, with N iterations, where C is the measured iteration of the
cycle table for the value of MACS_PER_LANE (10,236 at 4, 7,190 at 6). The
workload run at M = 4 takes 21,090 cycles for N = 2.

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
each macro is captured by a register at its pins with no logic in between.
The 512x32 access takes 6.4 to 6.6 ns at the slow corner. With 0.26 ns of
uncertainty, the 5% late derate on the access and 0.40 ns of setup at the
scan flip-flop, 8.000 - 0.26 - 1.05 x 6.6 - 0.40 = 0.41 ns of the period
is left for the clock skew and the derate of the clock paths. The SRAM clock
pins are therefore balanced after the tree is built, so that no SRAM is
clocked later than the earliest of its capture registers (section 6.4).

The terms of this budget on the 2.1 database (run release_2p1,
``scripts/sram_read_budget.tcl`` at the slow corner with Liberty 0.1.4 and the scaled
extraction) are as follows. Each SRAM shares its clock path with its read
capture registers down to its region's driver (``clock_nw`` for banks 0 to
3, ``clock_se`` for banks 4 to 7, ``clock_sw`` for the beamsum SRAM), which
the clock reaches at 0.75 to 0.87 ns. Below that point 0.76 to 0.88 ns of
clock path is unshared on each side. The 5% derates cost about
0.05 x (0.8 + 0.8) = 0.08 ns there, and the reconvergence pessimism that the
check gives back is 0.086 to 0.098 ns. The access arc reads 6.75 to 6.81 ns on
the banks' read paths, and the worst of them keeps +0.448 ns (bank 6) with Liberty
0.1.4 and +0.468 ns with 0.1.3; the other banks keep +0.60 to +0.76 ns and
the beamsum SRAM +1.42 ns. In release 2.0 the SRAMs shared no tree cell with
their capture registers, and their read paths kept +0.27 to +1.14 ns.

6 Clocks, resets and crossings
==============================

6.1 Clocks
----------

The clocks by mode are given in the following table. Both clocks carry
0.26 ns of setup and 0.05 ns of hold uncertainty, and 5% derates apply early
and late.

========= ================== ===========
Clock     func               shift
========= ================== ===========
``clk``   8.000 ns (125 MHz) 40 ns
``pclk``  20 ns (50 MHz)     40 ns
========= ================== ===========

Release 2.0 is the 125 MHz speed grade. Releases 1.0 and 1.1 ran ``clk`` at
8.695 ns (115 MHz), which the 2.0 block also serves with the same views
(integration notes). The grade's period is spent at the slow corner as given
in the following table, for the lane's product path, the longest logic path
of the block, with the kit's standard-cell Liberty 0.1.4.

================================================ ==========
Item                                             ns
================================================ ==========
Period                                           8.000
Setup uncertainty                                0.260
Scan flip-flop setup (``sg13g2_sdfrbpq_1``)      0.40
Clock skew allowed, launch late against capture  0.30
Left for clock-to-output and logic, before 5%    7.04
Left after the 5% late derate on the data path   6.70
================================================ ==========

The product path starts at the select registers in the MAC or at the bank's
read capture register, whose 16 operand bits each reach the four MACs of the
lane. Clock-to-output and the operand multiplexer take about 1.2 to 1.7 ns of
the 6.70 ns, the 8 x 8 multiplier about 3.7 ns, and the rest is left for
wires. The bank read path is tighter, because the macro's access alone takes
6.4 to 6.6 ns (section 5).

Each lane has a clock gate (``sg13g2_slgcp_1`` behind ``clock_gate``) for its
lag registers and the product and accumulator registers of its MACs. The
select registers in each MAC stay on the ungated clock, as the lane's
pipeline does. It is enabled from the end of the reform of an
iteration to the end of its update, through one register in the lane. The reformer has one
for its trees, ring and holding register, enabled from the start of a reform
to the end of its drain. The test enable of each gate is ``scan_en``, and
``scan_mode`` forces the gate open.

6.2 Resets
----------

Each clock has its own reset. A reset synchronizer of two stages with no reset
of their own samples the raw reset as data, so the internal reset both asserts
and releases at an edge of its own clock. No register can then load a partial
value because a reset arrived inside its setup window, which matters most for
the register that loads a held bus. The raw reset reaches nothing but the
synchronizer, and its clock must run for the reset to act. ``scan_mode``
bypasses the synchronizers.

The minimum reset length is 4 cycles of the reset's own clock. The
synchronizer takes two edges to pass the assertion, and the internal reset
then clears all registers of the domain at once. The crossings need no
longer reset, because each side recovers through the forced transfers of
section 6.3 after the release.

6.3 Crossings
-------------

Configuration moves from ``pclk`` to ``clk`` as a held bus of 29 bits (a
restart mark, GAIN, THRESHOLD and ITER_LIMIT). Status returns as a held bus of
35 bits (a restart mark, ITERATIONS, CONVERGED, SEGMENTS, FRAME_ERRORS and
CYCLES). Each bus is qualified by a toggle request through a two-stage
synchronizer and acknowledged by a toggle back. No other signal crosses. The
held bus is a register of its own, loaded only when a transfer starts and
cleared by neither reset, so a reset never changes it under a capture. A
transfer takes one edge to start, two edges of the receiving clock to be seen
and one to be captured, and three edges of the sending clock for the
acknowledge. A write or a status change that arrives while a transfer is in
flight is sent when the acknowledge returns.

After a reset each side counts its own edges before it takes part. Its
synchronizers hold reset zeros for two edges after the internal release. At
the third edge it aligns its acknowledge with the incoming request without a
capture, because the other side may be loading its held bus again, and from
the fourth edge it captures. It starts its own transfer, marked as a restart,
at the fifth edge on ``pclk`` and the eleventh on ``clk``, by which time the
other side has answered the toggle that the reset cleared. The other side
answers a marked transfer with a transfer of its own. Both copies are
therefore refreshed after either reset, a transfer lost in the alignment is
repeated as that answer, and ``in_ready`` stays low until the core holds a
copy taken after its own reset. Because ``in_ready`` is a register, it rises
one edge after that capture, at the fourth ``clk`` edge after the transfer
started. These counts hold for the
clock range of the interface document (section 2) and the minimum reset
lengths of section 6.2.

The recovery times measured in the RTL runs reset_core, reset_apb and
reset_both at the 115 MHz period of releases 1.0 and 1.1 are given in the
following table. The interface document gives 20 ``pclk`` cycles (400 ns) as
the bound of each. Every step of a recovery counts edges of one clock, so at
125 MHz the ``clk`` steps only get shorter, and the same runs pass at
8.000 ns (a write after ``rst_n`` then started its transfer 107 ns after the
release).

======================================================== ===============
Event                                                    Measured
======================================================== ===============
``rst_n`` release to a fresh configuration in the core   157 to 220 ns
``presetn`` release to the reset values in the core      140 to 163 ns
``presetn`` release to the core's status in STATUS       115 to 219 ns
======================================================== ===============

6.4 Clock distribution
----------------------

``clk`` enters on the south edge at x = 1,462 um, at the inside corner of the
L, and is distributed as three regional trees below buffered trunks. The die's
inside corner divides the L into the corner block, the west leg and the south
leg (section 7). A root buffer 20 um above the core's south edge, at the
pin's x and clear of the pin's access on the edge rows, drives a west trunk to
the centre of the corner block, which branches ahead of its end to the centre
of the west leg, and an east trunk to the centre of the south leg. Each
region's driver at its centre feeds a tree that the tree builder grows over
that region's registers, SRAM clock pins and clock gates. Every clock gate
whose registers lie in more than one region is cloned once for each further
region, so that no gated tree crosses the die; the original keeps the region
with most registers, and the tree step reports every gate with its registers
by region and its clones. In this design only the reformer's gate has
registers in several regions (846 in the corner block, 265 in the west leg
and 259 in the south leg on release_2p1a's placement). Every clock gate
stands at the centroid of its registers. The trunk stages and the gates are
then legalised by detailed placement, before the tree builder reads their
positions. ``pclk`` has a tree of its own.

The trunk is counted from the pin: the root, then two stages to the corner
block's driver, three from the branch point after the first of them to the
west leg's driver, and two to the south leg's driver (stages at most 600 um
apart). The west leg's registers therefore sit behind five trunk stages
(root, first west stage, two west-leg stages, driver) and the others behind
three. The region balance then adds ``sg13g2_buf_8`` stages
ahead of the earlier regions' drivers.

The trunk nets (the root, trunk and region stages and the region balance
buffers, not the trees below the region drivers) are routed on Metal4 and
Metal5 with a rule of double width and double spacing (0.40 um wide, 0.42 um
apart), which halves their resistance. The 20 um stub from the pin to the
root keeps the default rule, because the ECO's reroute of it under the rule
left it unconnected. After the balance steps the placement's slew,
capacitance and fanout repair runs again, because the moved and cloned gates
lengthen the nets into their enable pins. Every stage after the tree times
the clock on global-route or extracted parasitics, which follow the layers
that the clock is routed on; only the tree stage estimates from placement,
with the Metal4 and Metal5 values above.

The cells and spacings are derived at the slow corner from the Liberty drive
and the wire estimates of Metal4 (0.63 ohm/um, 0.166 fF/um) and Metal5
(0.68 ohm/um, 0.086 fF/um), on which the clock nets are routed. The drive is
the slope of the cell's delay table at the smallest input slew. The kit's
Liberty measures slew between 20% and 80% of the swing, which for a single
pole is ln 4 = 1.39 times the Elmore delay; the far-end slew of a stage is
that wire term on top of the driver's own output slew. A stage is sized so
that its far-end slew stays at or below 0.15 ns at slow, the limit that the
sign-off sets on register clock pins at typical, and so that no cell drives
more than the Liberty fanout limit of 8. The derivation is given in the
following table, for Metal4, the worse of the two layers; the trunk's double
width lowers its wire term further.

=========== ================== ======== ========= ================ ==================== ===========
Level       Cell               Drive    Input     Spacing or load  Elmore, wire slew    Fanout
=========== ================== ======== ========= ================ ==================== ===========
Trunk       ``sg13g2_buf_16``  0.31 kΩ  15.9 fF   600 um, 2 loads  72 ps, 0.10 ns       2 or 3
Branch      ``sg13g2_buf_8``   0.61 kΩ  8.0 fF    450 um, 2 loads  70 ps, 0.10 ns       at most 8
Leaf        ``sg13g2_buf_4``   1.27 kΩ  3.5 fF    8 sinks in 60 um 42 ps, 0.06 ns       at most 8
=========== ================== ======== ========= ================ ==================== ===========

A stage costs its buffer's intrinsic delay (0.08 to 0.11 ns at slow) and
these Elmore delays, so trunks of three to four stages and regional trees of
eight to ten levels place the latest register below 2.6 ns at slow. The
stock settings of release 2.0 buffered every 100 um with ``sg13g2_buf_16``
throughout, which put the latest register at 3.5 ns and spent 41.7 mW in the
tree.

After the tree is built, any clock driver with more than 8 loads has them
split into groups of at most 8 by halving at the median of their wider
spread, each group behind a ``sg13g2_buf_8``: the tree builder's top buffer
of a tree narrower than the buffer distance drives every cluster buffer
directly (32 in the lanes' gated trees, the reformer's and ``pclk``'s). Then
four steps balance the tree with placement parasitics. A
register that the tree builder hangs on a branch buffer beside leaf buffers
gets a leaf buffer of its own. A region whose registers are clocked ahead of
the latest region gets ``sg13g2_buf_8`` stages ahead of its driver, to within
0.05 ns of the mean. Each gated branch is balanced against the registers that
launch into it, found as the start points of its registers' data inputs, so
the banks' read capture registers count for the lane MACs. A branch that lags
by more than 0.05 ns moves its gate up the tree, and one that leads gets
``sg13g2_buf_4`` on the gate's clock pin. A branch's launching registers
may sit below other gates (the reformer's gated registers of the corner block
are launched mostly from its two clones), so the gates are balanced in
passes until a pass changes none, at most four; a pass after the first takes
up only a branch more than 0.15 ns from its launching registers, wider than
one buffer step, so that a branch left between two steps is not moved back
and forth. Each SRAM clock pin is balanced
against the earliest of its 32 read capture registers: an SRAM that leads it
by less than 0.05 ns moves up its tree, and one that leads it by more than
0.10 ns gets ``sg13g2_buf_4`` on its clock pin, one at a time. One such step
is 0.13 to 0.14 ns at slow, wider than the window, so a buffer that would
leave the lead under 0.05 ns is taken out again and the loop stops there. The
final lead therefore lies between 0.05 and about 0.24 ns in these estimates;
the 0.05 ns are a margin for the difference between placement estimates and
each corner's extraction. On the final database the clock report fails if
any SRAM clock pin of ``clk`` is clocked later than the earliest of its read
capture registers, at either corner.

The targets of the distribution are given in the following table. They are
measured over every register and SRAM clock pin of ``clk``, on the final
database with each corner's extraction.

================================================ ==========
Figure                                           Target
================================================ ==========
Skew at slow                                     0.35 ns
Skew at fast                                     0.20 ns
Latest arrival at slow                           2.60 ns
Skew against a worst setup path, launch late     0.30 ns
================================================ ==========

7 Floorplan
===========

The core outline is an L. Its bounding box is 2,842.56 um by 1,421.28 um,
with the northeast quadrant (1,421.28 um by 710.64 um) left to the transmit
pulser controller. The L core covers 2,842.56 x 1,421.28 - 1,421.28 x 710.64
= 3,030,055 um2. At 54% utilization the cells and macros may take
1,636,230 um2, which leaves 948,982 um2 for standard cells after scan
replacement. The floorplan stage of the flow measured 1,643,329 um2 of cells and
macros after scan replacement, 54.2% of the L core. The die is the L of the
core with a margin of 5.76 um at the west and east edges and 7.56 um at the
south and north edges (2,854.08 um by 1,436.40 um, notch above x = 1,432.80 um
and y = 725.76 um).

The regions are given in the following table, in die coordinates.

============ ========================= ====================================================
Region       Extent (um)               Contents
============ ========================= ====================================================
Corner block x 0 to 1,433, y 0 to 726  ``input_stage`` at the west edge, the beamsum SRAM on
                                       the south edge below the inside corner with its pins
                                       north, reformer, interpolator, profile unit and
                                       sequencer around the inside corner, result output
                                       and APB at the southwest
West leg     x 0 to 1,433, y 726 to    Banks 0 to 3 in two rows at the west end (upper row
             1,436                     on the north edge, pins south; lower row pins north),
                                       lanes 0 to 3 between the rows and toward the corner
South leg    x 1,433 to 2,854, y 0 to  Banks 4 to 7 in two rows at the east end (on the
             726                       notch edge, pins south; on the south edge, pins
                                       north), lanes 4 to 7 between them and to the west
============ ========================= ====================================================

The macro positions are given in the following table. Each macro is flush
with the core edge that it sits on and has a 30 um placement keep-out, except
on the west side of banks 6 and 7, which keep 28.08 um (30 um less the pair
gap): the scan pin span ends where it ended before the pairs were set apart,
and so ends at bank 6's keep-out, with no pin moved.

Banks 2 and 3 stand 90.24 um apart as a routing channel. Their row divides
the corner block from the west leg's courtyard, and a signal crosses a macro
only on Metal5, so without the channel every net between the two areas went
round the row's east end. In run signoff_full2 such nets, 0.3 to 0.5 mm
apart, were routed 1.6 to 2.0 mm long, and they held most of that run's slew
and capacitance misses.

The banks of each other pair stand 1.92 um apart (4 sites). Two of the kit's
SRAMs that touch leave 0.12 um between their Metal1 shapes, against 0.18 um
for M1.b, and 1.66 um of PWell between their edge NWells, against 1.8 um for
NW.b1. NW.b1 applies between NWells of different nets, which the main deck
decides without the macros' connectivity, so the gap clears it whatever the
nets are. Both rules are counted on the final GDS by ``make drc-extra``,
inside the macros' cells too, and must have no marker.

=========== ======== ======== =========== =========
Macro       x (um)   y (um)   Orientation Pin edge
=========== ======== ======== =========== =========
Bank 0      5.76     1,237.50 R0          south
Bank 1      424.32   1,237.50 R0          south
Bank 2      5.76     718.20   MX          north
Bank 3      512.64   718.20   MX          north
Bank 4      2,013.12 526.86   R0          south
Bank 5      2,431.68 526.86   R0          south
Bank 6      2,013.12 7.56     MX          north
Bank 7      2,431.68 7.56     MX          north
Beamsum     1,010.40 7.56     MX          north
=========== ======== ======== =========== =========

Every SRAM input has an antenna diode (``sg13g2_antennanp``) placed 32 um
out from the pin's edge, just outside the keep-out, and legalised from
there, and every cell input that an SRAM output drives has one beside its
cell. The SRAM abstracts give
the macros' own wiring behind an input up to 70 of the ratio limit of 200
(``A_ADDR[5]``), and the router may join a driver to an SRAM pin only on a
higher metal, so such a net can break the limit in the GDS while
``check_antennas`` passes it. The diodes are placed before global routing and again after every repair
that moves an SRAM pin onto a new net. The final GDS is checked with the
macros' metal and gates by ``make antenna-strict``, in which a diode or
driver counts only from the metal layer that joins it.

Macros are placed in R0 or MX only, so that their Metal4 supply pins run
vertically under the Metal5 straps. The inputs ``in_*`` sit on the corner
block's west edge. The APB and the result stream sit on the south edge west of
the beamsum SRAM, ``clk`` and ``rst_n`` on the south edge just east of it, and
the scan ports between them and the south leg's banks. No pin lies within a
macro's span and keep-out, and no pin sits on the north, east or notch edges.

8 Power grid
============

The grid uses Metal1 followpins and vertical TopMetal1 straps, 2.2 um wide.
VDD and VSS straps alternate at 37.8 um, so each net has a strap at a pitch
of 75.6 um, and the rails connect to them through via stacks. The TopMetal1
straps are the block's supply pins. There is no ring and no TopMetal2, which
belongs to the chip. Metal5 straps (2 um wide, 25.2 um pitch) are placed only
over the macros and cross each one over its whole height, because the macros'
Metal4 ``VDD!`` pins run only in the 38.8 um band at the pin edge and the
``VDDARRAY!`` pins start 45.5 um from it. The notch has no grid.

Static IR drop must stay within 3% of the supply per rail, measured with feed
points where the chip's TopMetal2 straps cross the block's TopMetal1 straps
at the pitch given in the integration notes (Aberration corrector: integration
notes, section 6).

9 Scan
======

Every flip-flop is replaced by its scan twin at the floorplan stage and
stitched into 16 chains after placement: 15 on ``clk``, balanced in length,
and one on ``pclk``. No chain mixes clocks, because the approved list has no
lockup latch, and no chain ends on the first stage of a synchronizer.
``scan_mode`` bypasses the reset synchronizers and opens the clock gates.

10 Timing
=========

The critical timing relations are given in the following table.

============================== ==================================================================
Path                           Design
============================== ==================================================================
Bank read                      6.4 to 6.6 ns access, capture register at the pins
Beamsum address to lag chain   4 cycles from the address register at the SRAM, channel
                               addresses 2 cycles later (section 3.3)
Lag MAC product                select register in each MAC, 8 x 8 product in one cycle
Lag MAC accumulate             16-bit product register into a 24-bit sum in one cycle
Input ports                    3.5 ns outside leaves about 3.8 ns to registers at the west pins
                               at 8.000 ns (4.5 ns at 8.695 ns)
Output ports                   3.9 ns outside leaves about 3.4 ns from the registers at the south
                               pins at 8.000 ns (4.1 ns at 8.695 ns)
APB                            10 ns in and out, responses from registers loaded in setup
Corner crossings               one register stage a millimetre
Clock crossings                held buses bounded to one ``clk`` period, no hold check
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

The whole block was synthesized flat with yosys in a scratch run outside the
flow, against the slow library with the withdrawn cells excluded, at M = 4, 5
and 6. The results are given
in the following table. The cell counts include the nine macros.

=================================== ========= ========= =========
Figure                              M = 4     M = 5     M = 6
=================================== ========= ========= =========
Cells                               39,975    44,446    49,970
Flip-flops                          7,519     7,915     8,299
Standard-cell area (um2)            742,516   811,980   881,606
Cells added by one more MAC a lane            4,471     5,524
=================================== ========= ========= =========

All values from 4 to 6 lie above the planned 31,000 cells, so the sizing
rule (the value between 4 and 6 that comes nearest 31,000) gives
M = 4. One more MAC a lane adds eight MACs and their lag registers, about
4,500 to 5,500 cells against a first estimate of 2,200 to 2,700, because an 8x8
multiply and a 24-bit add take about 560 cells without a full-adder cell.

The units synthesized alone at M = 4 are given in the following table with
their first estimates. Because each unit is counted alone, the sum
(40,294) differs slightly from the flat count.

=============================================== ============ ===========
Unit                                            Synthesized  Estimate
=============================================== ============ ===========
``lag_mac``, each                               563          in lane
``correlator_lane``, eight (3,041 each)         24,328       20,000
``profile_unit``                                6,702        2,200
``beam_reformer``                               4,031        2,600
``peak_interpolator``                           1,716        700
``segment_bank``, eight (177 each)              1,416        1,000
``sequencer``                                   533          300
``beamsum_store``                               79           300
I/O units                                       1,489        2,300
=============================================== ============ ===========

The lane count includes its MACs. The I/O units are ``input_stage``,
``result_output``, ``apb_registers`` and ``config_crossing``, counted
together.

The profile unit is three times its estimate because its 1,024 storage bits
are flip-flops with load enables.

The RTL is frozen at commit 494f2ad. Later RTL changes need a reason from a
report, a review finding or a failing test. The outline of section 7 is
derived from the flow's netlist of that RTL. Release 2.0 changes it once, at
commit 54e898f: the select registers of the lane's capture stage are copied
into each MAC, because the placed report at 8.000 ns put 3.47 ns of the
lane's product path ahead of the multiplier (run grade_125). The unit
counts of the table above are those of the frozen RTL; the change adds six
flip-flops and three operand multiplexers to each lane.

The synthesis of the flow keeps the unit boundaries, and its netlist is the
one that sign-off holds to the specification's cell limit. Its figures are
given in the following table. The final figure is entered from the report of
the sign-off run of the final layout.

============================================ ======== ========================= ==========================================================================
Run                                          Cells    Area with macros (mm2)    Source
============================================ ======== ========================= ==========================================================================
ORFS synthesis at M = 4, earlier run         53,438   1.54                      hierarchical report of that run
ORFS synthesis at M = 4, run synth_m4        53,889   1.55                      synth_units.txt of run synth_m4 (859,759 um2 of standard cells)
Final layout, run signoff_full4              67,485   1.82                      placed cells of that run (1,129,780 um2 of standard cells), fill excluded
ORFS synthesis, release 2.0, run release_2p0 54,403   1.55                      sign-off's count of the synthesized netlist, on Liberty 0.1.4
Final layout, release 2.0, run release_2p0   68,825   1.84                      placed cells of that run (1,148,818 um2 of standard cells), fill excluded
============================================ ======== ========================= ==========================================================================

Keeping the unit boundaries costs area and saves time. In a scratch run
(flat_size1, ``make flat-size``) the frozen RTL was synthesized with the
flow's own settings and ``SYNTH_HIERARCHICAL`` = 0, nothing else changed, and
placed on the frozen outline. Both netlists are compared in the following
table at the floorplan, after ABC's buffers are removed and the flops are
replaced by scan flops, and after detailed placement. The hierarchical
figures come from the same stages of run signoff_clean1, and the slack is the
flow's placement report at the slow corner with ideal clocks.

============================================ ================= =================
Figure                                       Unit boundaries   Flat
============================================ ================= =================
Standard cells at the floorplan              54,629            50,560
Standard-cell area at the floorplan (um2)    956,069           917,967
Flip-flops                                   7,818             7,519
Utilization of the L core, floorplan         54.2%             53.0%
Placed standard cells                        60,011            55,699
Placed standard-cell area (um2)              1,007,212         967,280
Utilization of the L core, placed            55.9%             54.6%
Placed worst setup slack (ns)                +0.97             -0.05
============================================ ================= =================

The flat netlist is 4.0% smaller in standard-cell area at both stages, so a
derivative outline would gain little from flat synthesis. Flat synthesis
merges equal registers across units (299 flip-flops fewer) and maps the peak
interpolator's remainder chain as a ripple of NOR2 and inverter pairs, which
is its worst setup path at placement.
