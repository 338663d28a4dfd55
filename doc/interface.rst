.. ===========================================================================
.. interface.rst : ports, registers and result format
.. ===========================================================================

=========================================
Aberration corrector: interface
=========================================

1 Overview
==========

The aberration corrector takes one focused RF segment of a receive beam
(128 samples from each of 64 channels), estimates the residual delay error of
every channel against the beam's own sum, and returns a corrected delay
profile together with the beamsum formed with that profile. This document
gives everything that is observable at the block's ports and registers. The
internal organisation is given in the specification.

2 Ports
=======

Every port is registered at the block boundary. No combinational path runs
from an input port to an output port. The ports are listed in the following
table.

=============== ===== ======= ====== ====================================================
Port            Dir   Width   Clock  Function
=============== ===== ======= ====== ====================================================
``clk``         in    1              Core clock, 115 MHz or 125 MHz
``rst_n``       in    1              Core reset, active low, asynchronous
``pclk``        in    1              APB clock, 50 MHz, asynchronous to ``clk``
``presetn``     in    1              APB reset, active low, asynchronous
``in_valid``    in    1       clk    Input beat valid
``in_ready``    out   1       clk    Input beat accepted when high with ``in_valid``
``in_data``     in    128     clk    Eight 16-bit channel samples at one depth
``in_last``     in    1       clk    Last beat of a segment (beat 1,023)
``out_valid``   out   1       clk    Result beat valid
``out_ready``   in    1       clk    Result beat accepted when high with ``out_valid``
``out_data``    out   64      clk    Result beat
``out_last``    out   1       clk    Last beat of a result packet (beat 79)
``psel``        in    1       pclk   APB select
``penable``     in    1       pclk   APB enable (access phase)
``pwrite``      in    1       pclk   APB write
``paddr``       in    12      pclk   APB byte address
``pwdata``      in    32      pclk   APB write data
``prdata``      out   32      pclk   APB read data
``pready``      out   1       pclk   APB ready
``pslverr``     out   1       pclk   APB error response
``scan_en``     in    1       clk    Scan shift enable
``scan_mode``   in    1              Scan mode, static
``scan_in``     in    16      both   Scan chain inputs (chain 15 on ``pclk``)
``scan_out``    out   16      both   Scan chain outputs
=============== ===== ======= ====== ====================================================

``clk`` and ``pclk`` run continuously while the block is in use. The
crossings are specified for ``clk`` at 115 MHz to 125 MHz with ``pclk`` at
50 MHz only.

In functional operation ``scan_en`` and ``scan_mode`` are held low and
``scan_in`` is ignored. In the RTL the scan outputs are driven low and the
chains are stitched during implementation.

3 Streams
=========

3.1 Handshake
-------------

Both streams transfer one beat on each rising ``clk`` edge at which
``valid`` and ``ready`` are both high. A source must hold ``valid``, data and
``last`` stable until the beat is accepted. ``in_ready`` and ``out_valid`` may
change in any cycle and do not depend combinationally on ``in_valid`` or
``out_ready``.

3.2 Input segment
-----------------

A segment holds samples :math:`x_c[d]` for channels c = 0 to 63 and depths
d = 0 to 127, each a 16-bit two's complement value. A beat carries eight
channels of one group g at one depth d: channel 8g+k is in bits 16k+15 to 16k
of ``in_data``. Beats arrive in depth-major order, so beat number n = 8d + g,
and a segment is 1,024 beats. ``in_last`` must be high on beat 1,023 and low
on every other beat.

3.3 Framing errors
------------------

The block counts accepted beats from the start of each segment.

* ``in_last`` high on beat n < 1,023 is a framing error. The beats received
  so far are discarded and the next beat starts a new segment as beat 0.
* ``in_last`` low on beat 1,023 is a framing error. The segment is still taken
  as complete and is processed normally, and the next beat is beat 0 of the
  next segment.

Each framing error increments ``FRAME_ERRORS`` in the ``STATUS`` register.

3.4 Result packet
-----------------

Each processed segment produces one result packet of 80 beats. ``out_last``
is high on beat 79 only. The packet contents are given in the following
table.

============ ============================================================
Beat         Contents
============ ============================================================
0 to 15      Profile. Beat i holds channels 4i to 4i+3: channel 4i+k in
             bits 16k+15 to 16k, each a 16-bit two's complement value
             in units of 1/256 sample.
16 to 79     Beamsum. Beat 16+j holds depth 2j in bits 31 to 0 and depth
             2j+1 in bits 63 to 32, each the 22-bit beamsum sign-extended
             to 32 bits.
============ ============================================================

The profile entry :math:`p_c` is the delay correction that the block applies
to channel c, positive for added delay (section 5.1). A channel that arrives
two samples later than the others reports 512 (2.0 samples) less than they
do. The beamsum is the one formed with the
reported profile.

4 Registers
===========

4.1 Map
-------

The APB3 slave decodes ``paddr[11:0]``. The registers are listed in the
following table. Bits not listed read as zero and ignore writes.

======== ============ ===== ========== ==================================================
Address  Name         Type  Reset      Fields
======== ============ ===== ========== ==================================================
0x000    GAIN         RW    0x00000100 [8:0] loop gain in units of 1/256
0x004    THRESHOLD    RW    0x00000020 [15:0] convergence threshold, unsigned, in units of 1/256 sample
0x008    ITER_LIMIT   RW    0x00000004 [2:0] iteration limit
0x00C    STATUS       RO    0x00000000 [2:0] ITERATIONS, [3] CONVERGED,
                                       [15:8] SEGMENTS, [23:16] FRAME_ERRORS
0x010    CYCLES       RO    0x00000000 [13:0] longest iteration of the last segment,
                                       in ``clk`` cycles
======== ============ ===== ========== ==================================================

Writes are clamped as they are stored. GAIN stores ``min(pwdata[8:0], 256)``
and ITER_LIMIT stores ``min(pwdata[2:0], 4)``. THRESHOLD stores
``pwdata[15:0]``. Reads return the stored value.

ITERATIONS is the number of iterations run on the last processed segment
(0 to 4). CONVERGED is set only when the update of the last iteration run
passed the threshold test, also where that iteration was the last that the
limit allowed, and is clear for an iteration limit of 0. SEGMENTS counts
processed segments modulo 256. A segment counts as processed when its final reform has finished, which is
before its result packet starts. FRAME_ERRORS counts framing errors modulo
256. CYCLES is the longest iteration of the last processed segment, from the
start of its reform to the end of its profile update, and is zero for a
segment processed with an iteration limit of 0. It saturates at 16,383.
A core reset clears STATUS and CYCLES. An APB reset clears the APB copy until
the core sends its values again (section 7.2).

4.2 Transfers
-------------

An access to a mapped address with ``paddr[1:0]`` = 0 completes with
``pslverr`` low. A write to STATUS or CYCLES, an unmapped address or a
misaligned address completes with ``pslverr`` high and changes nothing. A
read of an unmapped or misaligned address completes with ``pslverr`` high and
returns zero.

``prdata``, ``pready`` and ``pslverr`` come from registers. The slave loads
its response at the ``pclk`` edge that samples the setup phase (``psel``
high, ``penable`` low), so a normal transfer completes in the following access
phase with no wait state. When the slave sees an access phase (``psel`` and
``penable`` high) with no response loaded, for example because the setup
phase fell inside an APB reset, it loads its response at that edge and the
transfer completes one cycle later, with one wait state. ``pready`` is low
outside access phases. A write takes effect at the edge at which the transfer
completes.

4.3 Configuration and status timing
-----------------------------------

GAIN, THRESHOLD and ITER_LIMIT are copied to the core after each write. A
segment uses the copy that the core holds when the segment's first reform
starts, and keeps it until its packet is complete. A write therefore affects
the next segment whose first reform starts at least 20 ``pclk`` cycles after
the write completes. STATUS and CYCLES show a processed segment at most
20 ``pclk`` cycles after its final reform finishes. FRAME_ERRORS shows a
framing error at most 20 ``pclk`` cycles after the beat that caused it. The
processing times are given in section 6.

5 Processing
============

5.1 Profile and shifts
----------------------

The profile holds one entry :math:`p_c` per channel, a 16-bit signed value in
units of 1/256 sample, always within -4,096 to 4,096 (plus or minus 16
samples). The whole-sample shift applied to channel c is

.. math:: s_c = \lfloor (p_c + 128) / 256 \rfloor

so halves round upward, and :math:`s_c` lies within -16 to 16. The shifted
channel is :math:`y_c[d] = x_c[d - s_c]`, where :math:`x_c[i] = 0` for i
outside 0 to 127. Positive :math:`p_c` therefore delays the channel.

The profile is cleared to zero by a core reset and before the first reform of
every segment, so each segment is corrected from zero and no result depends
on an earlier segment.

5.2 Segment sequence
--------------------

A segment is processed as follows, with L the iteration limit that it
captured:

1. For iteration k = 1 to L: reform, correlate, update. If the update
   passes the threshold test, stop iterating.
2. Final reform with the updated profile.
3. Result packet.

With L = 0 the segment gets only the final reform with a zero profile.

5.3 Reform
----------

The beamsum is

.. math:: B[d] = \sum_{c=0}^{63} y_c[d], \quad d = 0 \ldots 127

a 22-bit signed value, computed exactly. For correlation B[d] is taken as
zero for d outside 0 to 127.

5.4 Correlation
---------------

Correlation uses 8-bit operands truncated toward minus infinity:
:math:`a_c[d] = \lfloor y_c[d] / 256 \rfloor` (bits 15 to 8 of the sample)
and :math:`b[d] = \lfloor B[d] / 16384 \rfloor` (bits 21 to 14 of the sum).
For each channel and each lag L from -16 to 16

.. math:: C_c(L) = \sum_{d=0}^{127} a_c[d] \, b[d + L]

computed exactly in 24 bits, which cannot overflow.

5.5 Peak
--------

The peak lag :math:`L_p` is the lag with the largest :math:`C_c(L)`. Of
equal values the lowest lag wins. The channel has a valid peak only when
:math:`C_c(L_p) > 0`.

The peak is refined by parabolic interpolation. With
:math:`N = C(L_p + 1) - C(L_p - 1)` and
:math:`D = 2C(L_p) - C(L_p - 1) - C(L_p + 1)`, the fractional offset in units
of 1/256 sample is

.. math:: \delta = \operatorname{trunc}(128 N / D)

rounded toward zero. The offset is zero when :math:`L_p` is -16 or 16 (no
neighbour on one side). Because of the tie rule :math:`C(L_p - 1) < C(L_p)`
and :math:`C(L_p + 1) \le C(L_p)`, so D is always positive for an inner peak
and the offset lies within -127 to 128. A flat top (two equal largest values)
gives an offset of 128, half a sample toward the higher lag. The refined peak
is :math:`e_c = 256 L_p + \delta`.

5.6 Update
----------

The gain G (0 to 256) and threshold T are the captured GAIN and THRESHOLD.
For each channel with a valid peak

.. math:: u_c = \lfloor (G \, (256 s_c + e_c - p_c) + 128) / 256 \rfloor

and :math:`u_c = 0` for a channel without one. With
:math:`S = \sum_c u_c`, the mean is :math:`m = \lfloor (S + 32) / 64 \rfloor`,
and every entry becomes

.. math:: p_c \leftarrow \min(4096, \max(-4096, p_c + u_c - m))

The largest update is :math:`U = \max_c |u_c - m|`, taken over all 64
channels (a channel without a valid peak counts with :math:`u_c = 0`) and
before the clamp. The update passes the threshold test when U < T, so a
threshold of zero never passes and iterations run to the limit. A channel held
at the clamp can therefore keep a segment from converging.

6 Timing of operation
=====================

6.1 Load and processing
-----------------------

The input stream accepts a segment whenever the segment store is free. The
store is free from the end of the previous segment's final reform, so the
next segment can load while the previous packet is sent. The next segment's
first reform waits until the previous packet's last beat has been accepted.
A segment's first reform starts, and takes the core's copy of the
configuration, at the second ``clk`` edge after the later of the edge that
accepts its last beat and the edge that accepts the previous packet's last
beat. While a segment is processed, ``in_ready`` is low.

With four lag MACs per lane, one iteration takes at most 10,500 ``clk``
cycles from the start of its reform to the end of its profile update. The
latency of a segment to its first result beat is given in the specification
(Aberration corrector: design specification, section 4).

The store is released at the ``clk`` edge before the one at which
``in_ready`` rises. With ``out_ready`` held high, beat 79 of the packet is
accepted at the 498th ``clk`` edge after the release.

6.2 Backpressure
----------------

``out_ready`` may be held low for any time. The result packet then waits,
and the next segment's processing waits for it, but no data is lost. Likewise
``in_valid`` may be low for any time within a segment.

7 Resets
========

7.1 Core reset
--------------

``rst_n`` is asserted asynchronously at the port and reaches the core logic
at the next ``clk`` edges through a reset synchronizer, which also
synchronises its release. Its minimum low time is 4 ``clk`` cycles, with
``clk`` running, because the synchronizer samples the reset as data. A core
reset alone returns the core to idle, discards any partial segment, any
segment in processing and any packet in progress, and clears the profile,
STATUS and CYCLES. ``in_ready`` and ``out_valid`` are low
from the second ``clk`` edge after ``rst_n`` falls until the reset has ended.
The APB registers keep their values. After the release ``in_ready`` stays
low until the core holds a copy of the configuration taken after its reset,
which takes at most 20 ``pclk`` cycles.

7.2 APB reset
-------------

``presetn`` is asserted asynchronously at the port and reaches the APB logic
at the next ``pclk`` edges through a reset synchronizer. Its minimum low time
is 4 ``pclk`` cycles, with ``pclk`` running. An APB reset alone restores GAIN, THRESHOLD and
ITER_LIMIT to their reset values and clears the APB copy of STATUS and
CYCLES. The reset values reach the core copy within 20 ``pclk`` cycles of
the release and are used by the next segment whose first reform starts after
that. A segment already in processing completes with the configuration that
it captured. After the release the core sends its status again, so STATUS and
CYCLES show the core's values within 20 ``pclk`` cycles. An APB transfer in
progress when the reset is asserted is abandoned and ``pready`` is low during
the reset. The APB logic leaves reset at the second ``pclk`` edge after
``presetn`` rises. A setup phase sampled at that edge counts as in progress
at the release. A transfer is never lost or hung across the release. One whose setup phase is
sampled after the internal release has no wait state. One that is already in
progress at the release completes with at most three wait states, because the
slave answers the first access phase that it sees with no response loaded
(section 4.2).

7.3 Both resets
---------------

When both resets are asserted the block returns to its reset state. They may
be asserted and released in any order and at any time relative to each other
and to transfers between the clocks. When the resets overlap, the 20 ``pclk``
cycles of sections 7.1 and 7.2 count from the later release.

At power-up both resets must be asserted. Until ``presetn`` has been released
once, the APB registers and the configuration that a segment uses are
undefined.

7.4 Scan mode
-------------

With ``scan_mode`` high the reset synchronizers are bypassed, so ``rst_n``
and ``presetn`` act directly, and every clock gate is open. ``scan_en``
selects the shift path of every scan flip-flop and opens every clock gate.
