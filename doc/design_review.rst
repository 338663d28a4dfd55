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
bench runs are named by their plusargs (``test=NAME``).

==== ============================================ ======== ============================================ =========================================== ==========
No.  Failing case                                 Severity Fix                                          Covered by                                  Status
==== ============================================ ======== ============================================ =========================================== ==========
1    Profile updated by gain x peak while lanes   high     Update gain x (s + e - p), with s the        ``test=fractional``: planted fractional     open
     shift by round(p): a channel at +2.4 never            applied whole-sample shift                   delays, gain 1, convergence after the
     converges                                                                                          second iteration
2    Guard words never written, last pass reads   high     Every reform writes all 160 words; last      ``test=edges`` (+16, -16, +15.5 checked     open
     past them                                             pass starts at lag 17 - M                    against the model); gate simulation from
                                                                                                        random and all-ones memory
3    Reset of one domain leaves the other         high     Either reset's end forces one transfer       ``test=reset_core``, ``test=reset_apb``     open
     domain's copy stale                                   each way; in_ready waits for a fresh copy
4    APB transfer in the first cycle after        high     Slave answers an access phase with no        ``test=reset_apb``                          open
     presetn hangs                                         response pending, one wait state
5    SRAM array supply not reached                high     Metal5 straps across every macro's height    CI flow to global placement (unconnected   open
                                                                                                        supply check), layout checks
6    Next segment's reform overwrites the packet  medium   First reform waits for the previous          ``test=backpressure``                       open
     still draining                                        out_last                                     
7    Reform write drain with no slack             medium   16-word holding register                     Whole-packet comparison after iterations   open
                                                                                                        with non-zero profiles; assertion in
                                                                                                        ``beam_reformer``
8    Asynchronous clear of the held bus during a  medium   Held bus is its own register, cleared by     ``test=reset_apb``, ``test=reset_both``     open
     capture                                               neither reset
9    Scan enable never timed                      medium   In shift only scan_mode is held              Timing in shift mode                        open
10   Clock and reset pins under the beamsum SRAM  medium   clk and rst_n east of the SRAM; no pin in   CI floorplan check                          open
                                                           a macro's span and halo
11   Sizing rule could choose 3 MACs              medium   Parameter chosen between 4 and 6             First synthesis count (section 12 of the    open
                                                                                                        specification), ``FIGURE
                                                                                                        iteration_cycles``
12   Fallback outline takes the notch from the    high     Blockages stop at TopMetal1; L-shaped        Hand-off LEF in a test floorplan with a     open
     chip                                                  hand-off abstract                            macro in the notch
==== ============================================ ======== ============================================ =========================================== ==========

2 Second review
===============

A second reading of the plan raised the cases in the following table.

==== ============================================ ======== ============================================ =========================================== ==========
No.  Failing case                                 Severity Fix                                          Covered by                                  Status
==== ============================================ ======== ============================================ =========================================== ==========
R1   Reset asserted inside the setup window of    high     Internal resets assert and release           ``test=reset_apb`` and ``test=reset_both``  open
     the held-bus load gives a mix of old and              synchronously through the reset              (reset at every clock phase around a
     default bits                                          synchronizers                                transfer)
R2   Profile at the start of a segment undefined; medium   Profile cleared by a core reset and before   ``test=backpressure`` (same input after a   open
     carried-over rounding bias walks the beam             each segment's first reform                  different one gives the same packet)
R3   ``sg13g2_mux4_1`` left approved              medium   Withdrawn in the cell list                   Cell-list check on the bad test netlist     open
R4   Signs of profile, shift and lag undefined    high     Positive p is added delay, the shifted       ``test=signs``: a channel two samples late  open
                                                           sample is x[d - s], lag L pairs it with      is reported as -512
                                                           word 16 + d + L
==== ============================================ ======== ============================================ =========================================== ==========
