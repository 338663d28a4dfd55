.. ===========================================================================
.. design_review.rst : review findings and their coverage
.. ===========================================================================

==========================================
Aberration corrector: design review
==========================================

1 Findings
==========

The plan was reviewed against the requirements before design work. Each
finding below was shown with a failing case. The table gives the case, its
severity, the fix now in the design, and the test or run that covers it. The
bench runs are named by their plusargs (``test=NAME``). The status is passed
(RTL bench) where the covering run passed on the RTL, and open where the
covering check is a later run on the netlist or the layout.

==== ====================================== ======== ====================================== ================================================== ======================
No.  Failing case                           Severity Fix                                    Covered by                                         Status
==== ====================================== ======== ====================================== ================================================== ======================
1    Profile updated by gain x peak while   high     Update gain x (s + e - p), with s the  ``test=fractional``: planted fractional delays at  passed (RTL bench)
     lanes shift by round(p): a channel at           applied whole-sample shift             gain 256 converge after the second iteration
     +2.4 never converges                                                                   (STATUS[3:0] = 1010), packets compared with the
                                                                                            model
2    Guard words never written, last pass   high     Every reform writes all 160 words;     ``test=edges``: channels at +16, -16 and +15.5     passed (RTL bench,
     reads past them                                 last pass starts at lag 17 - M         samples, packets compared with the model. Gate     gate simulation)
                                                                                            simulation from random and all-ones memory
                                                                                            contents
3    Reset of one domain leaves the other   high     Either reset's end forces one transfer ``test=reset_core``: rst_n at its minimum length   passed (RTL bench)
     domain's copy stale                             each way; in_ready waits for a fresh   in load, processing and output, the next segment
                                                     copy                                   offered from the first cycle after, the gain in
                                                                                            use checked in its packet. ``test=reset_apb``:
                                                                                            presetn after even and odd numbers of writes
4    APB transfer in the first cycle after  high     Slave answers an access phase with no  ``test=reset_apb``: a write in the first pclk      passed (RTL bench)
     presetn hangs                                   response pending, one wait state       cycle after presetn, reads and writes with presetn
                                                                                            at four offsets around them, with a watchdog
5    SRAM array supply not reached          high     Metal5 straps across every macro's     CI flow to global placement (unconnected supply    passed (grid, lvs)
                                                     height                                 check), layout checks
6    Next segment's reform overwrites the   medium   First reform waits for the previous    ``test=backpressure``: out_ready low for 3,000     passed (RTL bench)
     packet still draining                           out_last                               cycles after the first result beat, the next
                                                                                            segment loaded and the third held off, three
                                                                                            packets compared with the model
7    Reform write drain with no slack       medium   16-word holding register               Whole-packet comparison after iterations with      passed (RTL bench)
                                                                                            non-zero profiles (``test=workload``,
                                                                                            ``test=fractional``), assertion
                                                                                            ``reload_after_move`` in ``beam_reformer`` in
                                                                                            every run
8    Asynchronous clear of the held bus     medium   Held bus is its own register, cleared  ``test=reset_apb``: presetn at 12 points over      passed (RTL bench)
     during a capture                                by neither reset                       three clk cycles after a write, the segment uses
                                                                                            the old, the new or the default setting whole.
                                                                                            ``test=reset_both``: rst_n over a configuration
                                                                                            transfer, each reset over a status transfer with
                                                                                            STATUS polled
9    Scan enable never timed                medium   In shift only scan_mode is held        Timing in shift mode, with paths from scan_en      passed (shift timing)
                                                                                            reported
10   Clock and reset pins under the beamsum medium   clk and rst_n east of the SRAM; no pin CI floorplan check                                 passed (CI check)
     SRAM                                            in a macro's span and halo             (``scripts/check_floorplan.tcl``)
11   Sizing rule could choose 3 MACs        medium   Parameter chosen between 4 and 6       Synthesis count at 4, 5 and 6 (Aberration          passed (RTL bench)
                                                                                            corrector: design specification, section 12).
                                                                                            ``test=workload`` prints ``FIGURE iteration_cycles
                                                                                            10236``, within 10,500
12   Fallback outline takes the notch from  high     Blockages stop at TopMetal1; L-shaped  Hand-off LEF in a test floorplan with a macro in   passed (``make
     the chip                                        hand-off abstract                      the notch (``make notch-test``); check_placement   notch-test``)
                                                                                            compares cells with the outline only, so the
                                                                                            macro is checked against every shape by the test
==== ====================================== ======== ====================================== ================================================== ======================

2 Second review
===============

A second reading of the plan raised the cases in the following table.

==== ====================================== ======== ====================================== ================================================== ======================
No.  Failing case                           Severity Fix                                    Covered by                                         Status
==== ====================================== ======== ====================================== ================================================== ======================
R1   Reset asserted inside the setup window high     Internal resets assert and release     ``test=reset_apb``: presetn swept over three clk   passed (RTL bench)
     of the held-bus load gives a mix of             synchronously through the reset        cycles after a write. ``test=reset_both``: rst_n
     old and default bits                            synchronizers                          over 16 cycles of a configuration transfer and 19
                                                                                            of a status transfer, presetn over 8 cycles of
                                                                                            each, at random pclk phases
R2   Profile at the start of a segment      medium   Profile cleared by a core reset and    ``test=backpressure``: planted_int after late2     passed (RTL bench)
     undefined; carried-over rounding bias           before each segment's first reform     gives the same packet as the first planted_int
     walks the beam
R3   ``sg13g2_mux4_1`` left approved        medium   Withdrawn in the cell list             ``scripts/test_cell_list.sh``: the netlist check   passed (script)
                                                                                            reports ``sg13g2_mux4_1`` in the bad test netlist
R4   Signs of profile, shift and lag        high     Positive p is added delay, the shifted ``test=signs``: a channel two samples late is      passed (RTL bench)
     undefined                                       sample is x[d - s], lag L pairs it     reported at -512 against the mean of the others
                                                     with word 16 + d + L
==== ====================================== ======== ====================================== ================================================== ======================

3 Review of the 125 MHz grade
=============================

The 125 MHz grade of release 2.0 moves the half and valid select registers
of the lane's capture stage into each MAC, adds a balance step for the gated
clock branches to the clock script, and tightens the core period, the
crossing bound and a flow-only bound on the scan enable. It was reviewed as
an architecture change, from the specification and the change alone. The
cases raised are given in the following table, with their cover.

==== ====================================== ======== ====================================== ================================================== ======================
No.  Failing case                           Severity Fix                                    Covered by                                         Status
==== ====================================== ======== ====================================== ================================================== ======================
G1   Select registers moved into the MACs   remark   None needed: same inputs, reset,       The twelve bench runs at 8.000 ns (16 of 16        passed (RTL bench,
     change the function or a latency                ungated clock and stage; the operand   items, ``FIGURE iteration_cycles 10236``), the     run fn1)
                                                     is still zero while valid is low       sign-off's equivalence and gate-level runs
G2   The four copies merge again if         risk     Unit boundaries kept in synthesis      Count of the flow netlist: 32 ``half_capture`` and passed (netlist count,
     ``lag_mac`` is flattened                        (``SYNTH_HIERARCHICAL`` = 1)           32 ``valid_capture`` flip-flops                    run signoff_2p0a)
G3   The gated-branch balance compares      risk     Balance kept as a guard; the launch    Tree report ``4_gate_clock.rpt`` and the worst     confirmed: the worst
     unit means, not the launching                   and capture arrivals of the worst      lane paths with their clock arrivals (run          setup path (+0.068 ns)
     registers, and can stop after six               lane paths are reported                release_2p0, record grade_125)                     has 0.65 ns of skew
     buffers                                                                                                                                   against it; open
G4   The gated offsets are measured before  risk     Clock arrivals measured again on the   Own clock report on the final database with each   passed (run
     the SRAM step changes the macro tree            final database                         corner's extraction                                release_2p0)
G5   Delaying a gated branch moves setup    risk     Sign-off times every path in both      Sign-off slack check, every mode and corner, both  passed (run
     from the MAC sums to the peak tracker           modes at every corner                  Liberty revisions                                  release_2p0)
     and hold onto ungated-to-gated paths
G6   The SRAM read budget in sections 5 and fault    Both sections now give one sum:        Sign-off slack of the bank read paths at slow      passed (+0.237 ns
     6.1 disagree                                    0.41 ns left for skew and clock                                                           with 0.1.4, run
                                                     derate                                                                                    signoff_2p0a)
G7   The bank data now fans out to four     remark   Stage-by-stage before and after of the Placed paths of runs grade_before and grade_125    passed (placement
     multiplexers, which the budget omits            product path, from both launch points                                                     reports)
G8   Reset recovery figures and edge counts risk     Specification labels the figures with  ``test=reset_core``, ``reset_apb`` and             passed (RTL bench,
     measured at 115 MHz; at 8 and 20 ns             their period; the three reset runs     ``reset_both`` at 8.000, 7.96 and 8.04 ns, the     run g8_cov); not run
     the clocks meet only five phases                again at 7.96 and 8.04 ns, 500 phase   last two as extra bench runs of coverage and       at a release
                                                     relations each                         mutants
G9   The flow bound on scan enable to       remark   Comment corrected                      Shift-mode sign-off of the same paths at 40 ns     passed (shift timing)
     ``pclk`` states a stale clock relation
G10  Specification tables still describe    fault    Sections 2, 6.1, 10 and 12 updated     Reading of the specification against the change    passed
     the old stage, ports and sizes
==== ====================================== ======== ====================================== ================================================== ======================

The bench is locked, and its clock generators keep a fixed ratio, so at
8.000 ns and 20 ns a reset release meets only the five phase relations of
the 40 ns common period (G8). The reset runs at 7.96 and 8.04 ns meet 500
relations, 40 ps apart, in common periods of 3.98 and 4.02 us. The bench
takes twelve runs at most and design.json holds twelve, so these six are
extra bench runs, which coverage and mutants run but a release does not.

4 Clock distribution review
===========================

The designed clock distribution of release 2.1 (trunks, regional trees, the
reformer's gate cloned per region, the balance steps) and the 1.92 um gap
between paired banks were reviewed as an architecture change, from the
specification and the change alone. The cases raised are given in the
following table, with the fix and the run that covers each on the final
database of release 2.1, run release_2p1c (``make signoff`` in a clean clone
of c8db946, with no stop). Rows R13 to R18 are faults that runs
release_2p1a, release_2p1b and release_2p1 found, not the review; R2's case
was seen in run release_2p1 and fixed in c8db946.

==== ============================================ ======== ============================================= ===========================
No.  Failing case                                 Severity Fix or cover                                  Status
==== ============================================ ======== ============================================= ===========================
R1   The SRAM lead window (0.10 ns) is narrower   fault    Balanced against the earliest capture         met (release_2p1c: every SRAM ahead of its earliest capture register, 0.027-0.196 ns at slow, 0.006-0.069 ns at fast; ``make clock-report-bad`` fails on bank 0)
     than one buffer step, so the lead loop can             register; a buffer that would leave less
     leave an SRAM after its capture registers              than 0.05 ns is taken out (c08d9b3). The
                                                            clock report fails any SRAM clocked after
                                                            its earliest read capture register at slow
                                                            or fast; ``make clock-report-bad`` shows it
                                                            failing on bank 0 behind six buffers
R2   Moving a gate up its tree changes siblings;  risk     No climb above a region driver; unloaded      met (release_2p1c: settled after 3 passes; reformer gated 1.627-1.781 ns, skew 0.295 ns)
     balanced offsets are not measured again                buffers removed (caaf8b4); every offset
                                                            measured again by the clock report's
                                                            arrivals by unit on the final database.
                                                            Release_2p1 showed the case: the
                                                            reformer's gate, judged before its clones
                                                            moved, ended 0.28 ns late (skew 0.453 ns).
                                                            The gate balance now repeats until no
                                                            pass changes a gate (c8db946)
R3   Any gate with registers across a region      risk     Rule stated in section 6.4; the tree step     met (release_2p1c: only the reformer's gate spans regions, 841/269/260 registers, cloned for nw and se)
     edge is cloned, not only the reformer's                writes ``4_clock_gates.rpt`` with every
                                                            gate's registers by region and its clones
R4   The west-leg trunk has five stages against   risk     Stage count in section 6.4; latest arrival    met (release_2p1c: latest 1.791 ns at slow against 2.60 ns)
     three, and region balance adds stages                  at slow on the final database
R5   The slew rule uses the 10-90% factor where   remark   Restated with the Liberty's 20-80%            settled in text (section
     the Liberty thresholds are 20-80%                      thresholds (1.39 times the Elmore delay)      6.4)
R6   The root sits 20 um above the core edge,     remark   Text says 20 um; stages and gates legalised   settled (run release_2p1c:
     not one row; stages are placed off the grid            by detailed placement before the tree         root legal at 1,462.08,
                                                                                                          26.46 um)
R7   The last 1.92 um of the scan pin span lies   fault    Banks 6 and 7 keep 28.08 um on their west     met (release_2p1c: floorplan check passed; ``make pin-compare`` passes, 319 pins equal)
     in bank 6's widened keep-out                           side, so the span ends at bank 6's keep-out
                                                            with no pin moved; section 7 updated
R8   NW.b1 needs connectivity rules; the section  remark   Section 7 rewritten; ``make drc-extra``       met (drc_extra_2p1c on the final GDS: 0 markers in every deck, M1.b 0, NW.b1 0)
     7 sentences split the channel argument                 counts M1.b and NW.b1 in every deck, inside
                                                            macro cells too, and must find none
R9   Inter-region paths carry derate on 1 to      risk     Hold at fast in func and shift after repair   met (release_2p1c: hold at fast after repair +0.031 ns in func and shift with 0.1.4, +0.050 ns with 0.1.3)
     1.3 ns of unshared clock path
R10  The SRAM read budget of section 5 is not     risk     ``scripts/sram_read_budget.tcl`` on the final met (release_2p1c: shared point at the region driver, 0.76-0.90 ns unshared, worst read slack +0.450 ns; specification section 5)
     derived again for the new tree                         database: shared point, unshared path and
                                                            derate of each SRAM's read path
R11  No insertion delay per clock and corner for  risk     Table in the integration notes from the       met (integration notes section 5.2, from release_2p1c)
     the chip                                               final database
R12  The Metal4-Metal5 clock estimate holds only  risk     Every stage after the tree times on           settled by reading the
     in the tree stage                                      global-route or extracted parasitics, which   flow (section 6.4)
                                                            follow the routed layers; only the tree
                                                            stage estimates, with these values
R13  Cloned and moved gates lengthen and load     fault    Placement's repair repeated after the         met (release_2p1c: no gating check missed; every setup check passes in both sign-offs)
     their enable nets (13 loads, 1.8 ns slew)              balance (3dfb2c6); scan_en to the gates'
                                                            SCE bounded at two periods in the flow's
                                                            constraints, as its paths into the pclk
                                                            chain (0df2cb9)
R14  Nets named like their buffers lose their     fault    Nets end in ``_net`` (ffb033a)                met (release_2p1c: no STA-1652 in any stage's log)
     internal nodes in the SPEF reader
R15  The tree builder's top buffer of a small     fault    Loads over 8 split into groups of 8           met (release_2p1c: 40 split buffers; no fanout miss at global route)
     tree drives 32 loads                                   (0c6c9d2)
R16  The library ECO's router stops on a trunk    fault    Every round routes the nets with a non-       met (release_2p1c: both rounds routed with 0 violations)
     net that no change touched (DRT-0206)                 default rule again from their global route
                                                           (5027d89)
R17  OpenSTA's violator list and count pass a     fault    The library ECO counts a driver as over from  met (release_2p1c: electrical passes in both sign-offs)
     load 0.5 fF over its limit that the sign-off          95% of its limit, read in fF at each corner
     fails                                                 (5828333)
R18  The routed ECO times the nets that its       fault    Not changed; the library ECO's sizing closed  open
     repair adds with no parasitics (EST-0027)             the scan enable chains it left (-2.05 ns)
==== ============================================ ======== ============================================= ===========================

5 Antenna faults at the SRAMs
=============================

The final GDS of release 2.1 broke the antenna limit at SRAM gates, which
the sign-off's antenna check does not see. The faults and their fixes are
given in the following table, each covered on the database of commit
9241071, run release_2p2b.

==== ============================================ ======== ============================================= ===========================
No.  Failing case                                 Severity Fix or cover                                  Status
==== ============================================ ======== ============================================= ===========================
R19  Gates inside an SRAM reach 221.6 against     fault    A diode beside every SRAM input and every     met (release_2p2b: ``make antenna-strict`` finds no marker on the final GDS; 8 gates over 200 on release 2.1's GDS, run antenna_before)
     200 at Metal3, where the driver joins the             gate that an SRAM drives, placed again after
     pin only on Metal4                                    each repair (specification section 7);
                                                           ``make antenna-strict`` on the final GDS
R20  A diode beside an SRAM pin takes a driver    fault    The library ECO counts fanout without         met (release_2p2b: the library ECO closed in round 2; fanout passes in both sign-offs)
     at the fanout limit of 8 to 9 loads, so the           antenna cells, as the sign-off does
     library ECO never closes                              (9241071)
==== ============================================ ======== ============================================= ===========================
