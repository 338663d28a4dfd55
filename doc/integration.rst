.. ===========================================================================
.. integration.rst : hand-off and integration notes for the chip
.. ===========================================================================

==================================================
Aberration corrector: integration notes
==================================================

1 Block
=======

``aberration_corrector`` is handed to the chip as one hard block with an
L-shaped outline. It contains the standard cells of the corrector, restricted
to the approved cell list, and nine single-port SRAM macros (eight
RM_IHPSG13_1P_512x32_c2_bm_bist and one RM_IHPSG13_1P_256x32_c2_bm_bist). The
SRAM BIST ports are tied inactive inside the block, so the memories are
reached only through the functional ports. The function, ports and registers
are given in the interface document (Aberration corrector: interface), and
the organisation, floorplan and sizes in the specification (Aberration
corrector: design specification).

2 Hand-off views
================

The views handed to the chip are listed in the following table. All except
the cell-list files are written from the final routed database of commit
9241071, that of the library ECO, which closes the block at 125 MHz on both
revisions of the SG13G2 standard-cell Liberty (section 2.5).

=============== ==================================================================================
View            Content
=============== ==================================================================================
GDS             Final layout, with the SRAM layouts merged (``6_final.gds`` of the library ECO)
LEF abstract    L-shaped abstract: the bounding box as SIZE with OVERLAP rectangles for the two
                legs, signal pins on Metal3 and Metal4, VDD and VSS pins on TopMetal1,
                obstructions on Metal1 to TopMetal1 cut to the L, nothing in the notch
Liberty         Timing model of the block for each mode (func, shift) and corner (slow, typ,
                fast), each from that corner's SPEF, with no driver on the inputs, once
                for each standard-cell Liberty revision (0.1.4 and 0.1.3)
Netlist         Final gate-level Verilog with the scan chains, without fill cells
SPEF            Parasitics of the final database for each corner, with the corner's capacitance
SDC             Constraints of each mode and corner as the views session reads them, with
                every port budget resolved to a fixed register clock pin, so that they read
                with the netlist, Liberty and SPEF alone
Cell list       ``flow/withdrawn_cells.txt``, the table of withdrawn cells,
                ``scripts/apply_cell_list.py``, which writes kit views without them, and
                ``scripts/check_cell_list.py``, which fails on any withdrawn instance in a netlist
=============== ==================================================================================

Any cell that the chip places inside or next to the block must come from the
same approved list, so the chip flow should read the filtered views that
``scripts/apply_cell_list.py`` writes.

2.1 Files
---------

``make views`` writes the views twice, once for each standard-cell Liberty
revision: ``build/views/lib_0p1p4/`` with the kit's revision 0.1.4 and
``build/views/lib_0p1p3/`` with revision 0.1.3, the flow platform's copy.
Each folder is complete and holds the files given in the following table.
The abstract, netlists, SPEF and GDS come from the same database and
extraction in both; the Liberty models and the SDC files are timed with the
folder's revision (section 2.5). The session logs go to
``build/views/lib_0p1p4_log/`` and ``lib_0p1p3_log/`` and are not handed
over. ``make notch-test`` reads the abstract into a test
floorplan with a macro in the notch, and ``make views-sdc-test`` reads the
SDC files (section 2.3). ``make signoff`` runs the sign-off first and then
these three on the database that it judged, also when it fails, so that the
hand-off comes from that database and a failure of the views still fails
the target. ``VIEWS_ODB``, ``VIEWS_VARS`` and ``VIEWS_SYNTH`` name another
database, flow settings and synthesized netlist.

========================================== ====== ===== ==============================================
File                                       Corner Mode  Content
========================================== ====== ===== ==============================================
``aberration_corrector.lef``               any    any   L-shaped abstract
``aberration_corrector.v``                 any    any   Final netlist, without fill cells
``aberration_corrector_synth.v``           any    any   Synthesized netlist, before scan and layout
``aberration_corrector_func_slow.sdc``     slow   func  Constraints of the func mode at slow
``aberration_corrector_func_typ.sdc``      typ    func  Constraints of the func mode at typ
``aberration_corrector_func_fast.sdc``     fast   func  Constraints of the func mode at fast
``aberration_corrector_shift_slow.sdc``    slow   shift Constraints of the shift mode at slow
``aberration_corrector_shift_typ.sdc``     typ    shift Constraints of the shift mode at typ
``aberration_corrector_shift_fast.sdc``    fast   shift Constraints of the shift mode at fast
``aberration_corrector.gds``               any    any   Final layout
``aberration_corrector_slow.spef``         slow   any   Parasitics, capacitance x 1.12
``aberration_corrector_typ.spef``          typ    any   Parasitics, nominal
``aberration_corrector_fast.spef``         fast   any   Parasitics, capacitance x 0.88
``aberration_corrector_func_slow.lib``     slow   func  Timing model, library ``aberration_corrector_func_slow``
``aberration_corrector_func_typ.lib``      typ    func  Timing model, library ``aberration_corrector_func_typ``
``aberration_corrector_func_fast.lib``     fast   func  Timing model, library ``aberration_corrector_func_fast``
``aberration_corrector_shift_slow.lib``    slow   shift Timing model, library ``aberration_corrector_shift_slow``
``aberration_corrector_shift_typ.lib``     typ    shift Timing model, library ``aberration_corrector_shift_typ``
``aberration_corrector_shift_fast.lib``    fast   shift Timing model, library ``aberration_corrector_shift_fast``
========================================== ====== ===== ==============================================

Every model holds one cell, ``aberration_corrector``. The shift models add
setup and hold arcs from ``scan_en`` to both clocks, which the func mode holds
by case analysis, and hold arcs from the resets, which the func mode leaves
unchecked. The corners are given in the following table.

====== ======================== ===================== ===========
Corner Standard cells           SRAM                  Capacitance
====== ======================== ===================== ===========
slow   slow_1p08V_125C          slow_1p08V_125C       x 1.12
typ    typ_1p20V_25C            typ_1p20V_25C         x 1.00
fast   fast_1p32V_m40C          fast_1p32V_m55C       x 0.88
====== ======================== ===================== ===========

2.2 Parasitics and timing models
--------------------------------

The parasitics are extracted once from the final database with the flow's
extraction rules, which hold one process corner. The typ SPEF carries them
as extracted. The slow and fast files keep the resistance and scale every
ground and coupling capacitance by 1.12 and 0.88, as the ECO stage reads the
routed parasitics and as the sign-off times its corners. The wire
capacitance of the sign-off's extraction of the same database at these
corners is 498.70, 445.27 and 391.83 pF (run release_2p2b).

Each timing model is written by ``write_timing_model`` in a session that
holds only its corner's Liberty and SPEF, because with several corners loaded
the fast model takes the slow clock-to-output. That session reads the mode's
constraints with the port drivers left out, which the variable
``views_timing_model`` selects in ``constraints/common.tcl``, because
``write_timing_model`` counts a driving cell into every arc, and the clock
port's into every check and clock-to-output. The chip counts its own driver
into the model's pin capacitance, so it is counted once.

2.3 Constraints
---------------

The SDC of each mode and corner is written by ``write_sdc`` in the timing
session of that mode and corner, after the SPEF and then the mode's SDC of
``constraints/`` are read, in the order in which the sign-off reads them. It holds the clocks, uncertainty,
derates, case analysis, drivers, loads, port delays and the bounds of the
crossings, expanded to the ports, pins and cells of the final netlist. The
committed SDC takes each port budget against the mean clock arrival at the
block's registers (section 7). Each written SDC ties it, by
``-reference_pin``, to the register clock pin nearest that mean at its own
corner, as the sign-off does when it times that corner. The pins are given in
the following table (run release_2p2b, func and shift alike).

======== ====== ============================================================ ======================================================
Revision Corner ``clk``                                                      ``pclk``
======== ====== ============================================================ ======================================================
0.1.4    slow   ``lane[1].correlator/mac[3].unit/product[14]$_DFF_PN0_/CLK`` ``crossing/config_hold_threshold[13]$_DFFE_PP_/CLK``
0.1.4    typ    ``reformer/slot_select[0]$_DFF_PN0_/CLK``                    ``registers/prdata[26]$_DFFE_PN0P_/CLK``
0.1.4    fast   ``bank[4].store/write_address_stage[5]$_DFF_P_/CLK``         ``registers/pslverr$_DFFE_PN0P_/CLK``
0.1.3    slow   ``bank[0].store/reform_address_stage[3]$_DFF_P_/CLK``        ``crossing/config_hold_threshold[13]$_DFFE_PP_/CLK``
0.1.3    typ    ``interpolator/west_right[14]$_DFF_P_/CLK``                  ``registers/prdata[26]$_DFFE_PN0P_/CLK``
0.1.3    fast   ``lane[4].correlator/base_in[3]$_DFF_PN0_/CLK``              ``registers/pslverr$_DFFE_PN0P_/CLK``
======== ====== ============================================================ ======================================================

The chip should read the SDC of each corner with that corner's Liberty and
SPEF. One SDC for all corners does not reproduce the block's budgets, because
the register clock pin nearest the mean arrival of each clock differs by
corner, as the table shows. Since every budget is tied to a fixed pin, the
hand-off SDC needs no procedure of the sign-off tool. ``constraints/*.sdc``
remain the constraints of the block's own flow and sign-off.

``make views-sdc-test`` reads each hand-off SDC in plain OpenSTA (``sta``)
with the final netlist and each corner's SPEF and Liberty, standard cells and
SRAMs. It fails on any warning or error, on an unconstrained endpoint
(``check_setup -unconstrained_endpoints``), or on a worst setup or hold
slack that differs from the views session's by more than 0.001 ns at any
corner, with each corner's SDC. It runs for both revisions. The test also
shows that an SDC without ``pclk``, an SDC whose reference pin is renamed, and
a missing SPEF are rejected.

2.4 Slack
---------

The timing sessions of the views read the constraints as the sign-off reads
them. Their worst slack, over every endpoint and over the paths from register
to register (SRAMs included), is given in the following table for each
revision, in ns (run release_2p2b). Over every endpoint they equal the
sign-off's figures of the same database and revision to the digits shown,
and the SDC test read the same figures in plain OpenSTA.

======== ===== ====== ======== =============== ======== ==============
Revision Mode  Corner Setup    Setup, internal Hold     Hold, internal
======== ===== ====== ======== =============== ======== ==============
0.1.4    func  slow   +0.1325  +0.1325         +0.1165  +0.1165
0.1.4    func  typ    +2.1150  +3.1199         +0.0827  +0.0827
0.1.4    func  fast   +2.7141  +4.8216         +0.0339  +0.0339
0.1.4    shift slow   +6.8148  +6.8148         +0.1165  +0.1165
0.1.4    shift typ    +7.2789  +7.2789         +0.0827  +0.0827
0.1.4    shift fast   +7.5430  +7.5430         +0.0339  +0.0339
0.1.3    func  slow   +0.4598  +0.4598         +0.1550  +0.1550
0.1.3    func  typ    +2.2312  +3.3467         +0.1150  +0.1150
0.1.3    func  fast   +2.7990  +4.9767         +0.0577  +0.0577
0.1.3    shift slow   +6.8202  +6.8202         +0.1550  +0.1550
0.1.3    shift typ    +7.2825  +7.2825         +0.1150  +0.1150
0.1.3    shift fast   +7.5460  +7.5460         +0.0577  +0.0577
======== ===== ====== ======== =============== ======== ==============

The model sessions leave the port drivers out, so the clock enters with an
ideal edge and their figures differ from the block's. Their worst slack over
every endpoint and from register to register is given in the following
table, in ns (run release_2p2b). ``make views-slack-test`` holds every
session of both tables to setup >= 0 and hold >= +0.010 ns, and the library
ECO closes hold in the same view, without port drivers.

======== ====== ====== ======= ======= ======== ========
Revision Mode   Corner Setup   Hold    Setup,   Hold,
                                       internal internal
======== ====== ====== ======= ======= ======== ========
0.1.4    func   slow   +0.1325 +0.1165 +0.133   +0.117
0.1.4    func   typ    +2.1777 +0.0827 +3.120   +0.083
0.1.4    func   fast   +2.7521 +0.0323 +4.822   +0.034
0.1.4    shift  slow   +6.8148 +0.1165 +6.815   +0.117
0.1.4    shift  typ    +7.2789 +0.0827 +7.279   +0.083
0.1.4    shift  fast   +7.5430 +0.0323 +7.543   +0.034
0.1.3    func   slow   +0.4598 +0.1550 +0.460   +0.155
0.1.3    func   typ    +2.2905 +0.1150 +3.347   +0.115
0.1.3    func   fast   +2.8346 +0.0577 +4.977   +0.058
0.1.3    shift  slow   +6.8202 +0.1550 +6.820   +0.155
0.1.3    shift  typ    +7.2825 +0.1150 +7.283   +0.115
0.1.3    shift  fast   +7.5460 +0.0577 +7.546   +0.058
======== ====== ====== ======= ======= ======== ========

2.5 Liberty revision
--------------------

The block is implemented on revision 0.1.4 of the SG13G2 standard-cell
Liberty, the kit's, from synthesis on, and its database is signed off with
0.1.4 and with 0.1.3, the copy that the flow's platform holds (run
release_2p2b): setup +0.1325 ns and hold +0.0339 ns with 0.1.4, setup
+0.4598 ns and hold +0.0577 ns with 0.1.3. The chip may time the block with
the revision that its own flow uses, taking the Liberty models and SDC files
of the matching folder: ``lib_0p1p4/`` with 0.1.4 and ``lib_0p1p3/`` with
0.1.3. The other files are the same in both folders. Each folder's models
were timed with its revision only.

3 Outline
=========

The die of the block is an L whose corners are given in the following table.
The bounding box is 2,854.08 um by 1,436.40 um.

====== ========= =========
Corner x (um)    y (um)
====== ========= =========
1      0.00      0.00
2      2,854.08  0.00
3      2,854.08  725.76
4      1,432.80  725.76
5      1,432.80  1,436.40
6      0.00      1,436.40
====== ========= =========

The northeast quadrant of the bounding box (x above 1,432.80 um, y above
725.76 um, 1,421.28 um by 710.64 um) is the notch kept for the transmit pulser
controller. The block has no cell, row, pin, supply strap or routing in the
notch on any layer, so the controller can be placed there with its own metal
on every layer. Over the L the block uses Metal1 to TopMetal1 and has no metal
above TopMetal1. TopMetal2 belongs to the chip over the whole block, and the
chip may route its supply and signals across the block on TopMetal2 only.

The cell rows stop 5.76 um inside the west and east die edges and 7.56 um
inside the south and north die edges, so the same margins lie along both
edges of the notch. Banks 4 and 5 sit against the notch edge with their pins
facing south, away from the notch.

4 Pins
======

The pins by interface are given in the following table, in die coordinates
of the current floorplan. Within an interface the pins are spread in name
order. The LEF abstract is the reference for exact positions.

==================== ========================================================= ===== ====== ====================
Interface            Pins                                                      Edge  Layer  Span (um)
==================== ========================================================= ===== ====== ====================
Beamformer stream    ``in_data[127:0]``, ``in_last``, ``in_ready``,            west  Metal3 y 10.1 to 685.4
                     ``in_valid``
APB and its clock    ``paddr[11:0]``, ``pclk``, ``penable``, ``prdata[31:0]``, south Metal4 x 9.1 to 541.9
                     ``pready``, ``presetn``, ``psel``, ``pslverr``,
                     ``pwdata[31:0]``, ``pwrite``
Result stream        ``out_data[63:0]``, ``out_last``, ``out_ready``,          south Metal4 x 548.2 to 977.3
                     ``out_valid``
Core clock and reset ``clk`` (x 1,462.1), ``rst_n`` (x 1,472.2)                south Metal4 x 1,462.1 to 1,472.2
Scan                 ``scan_en``, ``scan_in[15:0]``, ``scan_mode``,            south Metal4 x 1,484.6 to 1,977.6
                     ``scan_out[15:0]``
==================== ========================================================= ===== ====== ====================

No pin lies on the north, east or notch edges. The south edge has no pin
from x 980.4 um to 1,457.0 um, where the beamsum SRAM and its keep-out sit,
or east of x 1,985.0 um, where banks 6 and 7 sit.

The LEF abstract carries no antenna values, so the chip's ``check_antennas``
sees neither the block's wiring behind a pin nor the gates that it reaches.
The chip should place an antenna diode beside each input pin of the block and
beside each gate that an output pin drives, as the block does at its SRAMs,
and check its merged GDS with the macros' metal and gates counted, for
example with the strict antenna check of ``make antenna-strict``
(``scripts/antenna_strict.py``).

5 Clocks, resets and scan
=========================

5.1 Clocks
----------

The two clocks are given in the following table. They are asynchronous to
each other, and the block moves data between them only through its own
crossings.

========= ======= ================== ========== ====================
Clock     Pin     func               shift      Domain
========= ======= ================== ========== ====================
``clk``   south   8.000 ns (125 MHz) 40 ns      core, streams, scan
                                                chains 0 to 14
``pclk``  south   20 ns (50 MHz)     40 ns      APB, scan chain 15
========= ======= ================== ========== ====================

Each clock is assumed to arrive at its pin from a driver like
``sg13g2_buf_4``, with 0.26 ns of setup and 0.05 ns of hold uncertainty. The
insertion delay of each tree is given in the Liberty model.

The block is signed off at 125 MHz and serves a 115 MHz chip (8.695 ns, the
period of releases 1.0 and 1.1) with the same views. Such a chip reads the
same SDC files and sets the ``clk`` period to 8.695 ns in its own
constraints, or keeps 8.000 ns, which is the harder case. The port budgets
are fixed times (section 7) and do not scale with the period, except the
core scan budget, which is 40% of the period: 3.2 ns at 8.000 ns against
3.48 ns at 8.695 ns.

5.2 Clock insertion
-------------------

The chip must balance its own clock tree against the block's insertion delay,
from the clock pin to the registers' and SRAMs' clock pins. It is given in
the following table (run release_2p2b,
``scripts/clock_report.tcl`` with each corner's scaled extraction and
Liberty 0.1.4; with 0.1.3 every figure is within 2 ps of it). The figures
cover every register and SRAM clock pin of ``clk`` (7,735 pins, 9 of them
SRAMs) and every register clock pin of ``pclk`` (140), in ns.

========== ====== ===== ===== ===== ===== ===============
Clock      Corner Min   Mean  Max   Skew  SRAM clock pins
========== ====== ===== ===== ===== ===== ===============
``clk``    slow   1.506 1.690 1.800 0.294 1.506 to 1.607
``clk``    typ    0.961 1.081 1.167 0.206 0.961 to 1.025
``clk``    fast   0.664 0.741 0.812 0.148 0.664 to 0.709
``pclk``   slow   0.559 0.568 0.576 0.017
``pclk``   typ    0.356 0.363 0.369 0.013
``pclk``   fast   0.236 0.242 0.248 0.012
========== ====== ===== ===== ===== ===== ===============

Each SRAM clock pin leads the earliest of its read capture registers, by
0.035 to 0.171 ns at slow and 0.009 to 0.070 ns at fast. The latest pin of
``clk`` is a register of the reformer at every corner.

The SDC of each mode and corner (section 2.3) carries the insertion by
``-reference_pin``: each port budget is taken against the clock arrival at
the register clock pin nearest the mean of its clock at that corner, so a
chip that reads the SDC of the corner that it times, with that corner's
Liberty model or netlist and SPEF, times the block's ports from the arrival
in this table. The timing models hold the same insertion in their arcs. The
reference pins are given in section 2.3.

A chip that balances its clock pins to the mean arrivals (1.690 ns for
``clk`` and 0.568 ns for ``pclk`` at slow) sees the block's port budgets as
section 7 gives them.

5.3 Resets
----------

The resets are given in the following table. Each is active low and enters
through a two-stage reset synchronizer with no asynchronous path, so its own
clock must run while the reset is low for the reset to act.

=========== ======= ============================= ==========================================
Reset       Clock   Minimum low time              Effect at release
=========== ======= ============================= ==========================================
``rst_n``   clk     4 ``clk`` cycles (32 ns)      ``in_ready`` stays low until the core
                                                  holds a fresh configuration, within
                                                  20 ``pclk`` cycles
``presetn`` pclk    4 ``pclk`` cycles (80 ns)     Register defaults reach the core within
                                                  20 ``pclk`` cycles
=========== ======= ============================= ==========================================

The resets may be asserted and released in any order and at any time
relative to each other. The behaviour of each reset alone is given in the
interface document (Aberration corrector: interface, section 7).

5.4 Scan
--------

``scan_mode`` is a static strap, held low in operation and high for the whole
of a scan test. With it high the reset synchronizers are bypassed, so
``rst_n`` and ``presetn`` act directly, and every clock gate is open.
``scan_en`` selects the shift path and is timed on ``clk``. The block has 16
chains. Chains 0 to 14 run on ``clk`` and chain 15 on ``pclk``, and no chain
crosses between the clocks, so both clocks must be pulsed in shift. Shift runs
at 25 MHz on both clocks.

6 Power
=======

The supply pins are vertical TopMetal1 straps, 2.2 um wide, that run over the
full height of each leg of the L (y 7.3 um to 1,429.1 um west of the notch,
y 7.3 um to 724.1 um below it). VDD and VSS alternate at 37.8 um, starting with
VSS at x 19.36 um, so each net has a strap at a pitch of 75.6 um. The block
has 37 VDD and 38 VSS straps, no ring, and no metal on TopMetal2.

The chip feeds the block from its own TopMetal2 straps, which run east to west
and cross the block's straps. Each crossing of two straps of the same net
takes a TopVia2 array and is a feed point. The block's IR-drop figure assumes
the chip's TopMetal2 grid of the IHP platform's default, 2.2 um straps with
VDD and VSS alternating at 37.8 um (a pitch of 75.6 um for each net). This
gives each net a feed point at every 75.6 um by 75.6 um over the whole L. The
chip grid over the block must be at least that dense.

The specification limits static IR drop to 3% of the supply on each rail
(36 mV at 1.2 V). In the chip the drop of the chip grid from the pads to the
feed points and the drop of the block grid from the feed points to the cells
add, so the limit is shared between the two levels. The block's figure covers
only its own grid. The chip's plan must set the share of each level so that
the sum stays within the limit.

7 Port budgets
==============

The external budgets are given in the following table. An input budget is the
time from the mean clock arrival at the block's registers to the arrival of
the signal at the pin. An output budget is the time that the chip needs after
the pin. Hold is checked with no external delay. The budgets apply to input
and output alike.

================== ========================================== ======= ============ ======= ======
Interface          Ports                                      Clock   func         shift   Load
================== ========================================== ======= ============ ======= ======
Beamformer stream  ``in_*``                                   clk     3.5 ns       16 ns   10 fF
Result stream      ``out_*``                                  clk     3.9 ns       16 ns   40 fF
APB                ``psel``, ``penable``, ``pwrite``,         pclk    10 ns        16 ns   20 fF
                   ``paddr``, ``pwdata``, ``prdata``,
                   ``pready``, ``pslverr``
Core scan          ``scan_en``, ``scan_in[14:0]``,            clk     3.2 ns       16 ns   20 fF
                   ``scan_out[14:0]``
APB scan           ``scan_in[15]``, ``scan_out[15]``          pclk    8 ns         16 ns   20 fF
Resets             ``rst_n``, ``presetn``                     own     asynchronous 16 ns   20 fF
================== ========================================== ======= ============ ======= ======

The scan budgets are 40% of the period of their clock. In the shift mode every
port has 40% of the 40 ns period, and the beamformer stream is loaded with
20 fF. Each input is assumed driven by ``sg13g2_buf_4``. ``scan_mode`` is
static and has no budget. In the func mode ``scan_en`` and ``scan_mode`` are
held low. All ports are registered at the block boundary, and no
combinational path runs from an input to an output.

8 Status
========

The views are those that ``make signoff`` writes at commit 9241071, the
125 MHz speed grade with an antenna diode beside every SRAM input and every
gate that an SRAM output drives (specification, section 7). Its database is
implemented on the kit's standard-cell Liberty 0.1.4 from synthesis and
signed off on one database with revision 0.1.4 and with revision 0.1.3, with
every target of the specification met (run release_2p2b), and its final GDS
has no marker in the strict antenna check. No release-bar run has given a
verdict on it, so release 2.1 (commit c8db946) is the last release. The GDS of
release 2.1 breaks the antenna limit at two gates behind bank 0's
``A_ADDR[6]`` (221.6 against 200 at Metal3), which the sign-off's own
antenna check does not see, so its views should not be taken. Every figure
of sections 2 and 5.2 comes from run release_2p2b. The ``clk`` skew at the
registers and SRAMs is 0.294 ns at the slow corner and 0.148 ns at the fast
corner. The worst hold slack inside the block is +0.0339 ns at the fast
corner with 0.1.4 and +0.0577 ns with 0.1.3, and the timing models' own
sessions read at least +0.0323 ns and +0.0577 ns, so the chip should keep
its own clock skew at the block's pins small. The project README gives the
figures and the open items.
