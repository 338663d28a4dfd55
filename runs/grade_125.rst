.. ===========================================================================
.. grade_125.rst : the 125 MHz grade from placement to the tree
.. ===========================================================================

=================================================================
Run record: the 125 MHz grade from placement to the tree
=================================================================

1 Question
==========

Release 1.1 meets 8.695 ns on the kit's standard-cell Liberty 0.1.4 with
+0.0156 ns of setup at slow (run signoff_1p1). Its record signoff_clean1
(section 4) placed the worst paths in lane 4, from the half-sample select
register ``half_capture`` to the MAC products, through a buffer tree with one
``sg13g2_buf_1`` of 0.657 ns, with the launch register 0.54 ns later on the
tree than the gated MAC branch that captured. The question was what the lane
and the rest of the block need to meet 8.000 ns at every corner on 0.1.4,
judged at placement before the tree and routing were started.

2 Runs
======

All runs are at 8.000 ns with the flow on the kit's 0.1.4 copies (slow and
fast corners), with the kit and constraints of commit 54e898f.

- grade_before: ``make place`` and ``make cts`` with the RTL of release 1.1
  (4 flow threads, in a build folder of its own).
- grade_125: ``make place`` with the select registers copied into each MAC
  (4 flow threads), the RTL of commit 54e898f with the flow's earlier bound
  of one period on the scan enable paths to ``pclk`` registers.
- signoff_2p0a: ``make signoff`` from a clean checkout of commit 54e898f
  (8 flow threads), whose placement reads the same worst slack as grade_125's
  (+0.22 ns) and whose tree is reported below.

The slacks are the flow's reports with ideal clocks at placement and with the
tree and placement parasitics after it, at the slow corner with uncertainty
and the scan flip-flops in.

3 Placed paths before and after
===============================

Before the change (grade_before) the worst placed path was still the lane's
product path, at +0.14 ns with ideal clocks:

.. code-block:: text

   Startpoint: lane[4].correlator/half_capture$_DFF_PN0_
   Endpoint: lane[4].correlator/mac[0].unit/product[15]$_DFF_PN0_
     0.61  0.61 ^ half_capture/Q (sg13g2_sdfrbpq_1)         fanout 2, 0.46 ns slew
     0.73  1.34 ^ fanout15473/X (sg13g2_buf_1)               fanout 8
     0.54  1.94 ^ _0946_/X (sg13g2_mux2_2)                   operand multiplexer
     0.63  2.59 ^ _0947_/X (sg13g2_and2_1)                   channel_sample[7], fanout 8
     0.52  3.14 ^ place12818/X (sg13g2_buf_1)
     0.33  3.47 ^ mac[0].unit/place12817/X (sg13g2_buf_1)
     ...   7.20     product[15]/D after 19 stages of the multiplier
    -0.40           library setup time
     0.14           slack (MET)

3.47 ns of the path pass before the multiplier starts: the select register
drives the one operand multiplexer of the lane, whose outputs then reach the
partial products of all four MACs through buffers. With a copy of the half
and valid registers in each MAC and the multiplexer with them
(``rtl/lag_mac.sv``), each copy drives the multiplexer of one MAC only. After
the change (grade_125) the worst product path starts at the bank's read
capture register and has +1.07 ns:

.. code-block:: text

   Startpoint: bank[5].store/read_data[25]$_DFF_P_
   Endpoint: lane[5].correlator/mac[0].unit/product[13]$_DFF_PN0_
     0.91  0.91 ^ read_data[25]/Q (sg13g2_sdfrbpq_1)        fanout 6, the four MACs
     0.80  1.71 ^ operand select (inv, nand2, nand2, nor2)
     ...   6.11     product[13]/D
    -0.56           library setup time
     1.07           slack (MET)

The lane paths gained 0.93 ns, and the worst placed path of the block is now
in the interpolator's divider, +0.22 ns (``interpolator/lane[2]`` to
``interpolator/remainder[26]``, a select register driving the leg and
operand multiplexers through seven buffers). Placed timing was within 3% of
the period, so the tree was started.

4 Tree
======

The gate balance step (``balance_gated_clocks`` in ``flow/clock_balance.tcl``)
compares the mean clock arrival of the registers below each clock gate with
that of the ungated registers of the same unit. On this tree the gated MAC
branches were not ahead of their lanes, unlike release 1.0's tree: the step
added one buffer in lane 5 and left the other eight gates unchanged
(``4_gate_clock.rpt``, slow corner, placement parasitics, ns).

=================================== ====== ======== ========= ======== =======
Gate                                Gated  Ungated  Before    After    Changes
=================================== ====== ======== ========= ======== =======
lane[0].correlator/mac_gate/gate    192    208      +0.005    +0.005   0
lane[1].correlator/mac_gate/gate    192    198      +0.390    +0.390   0
lane[2].correlator/mac_gate/gate    192    198      +0.168    +0.168   0
lane[3].correlator/mac_gate/gate    192    198      +0.428    +0.428   0
lane[4].correlator/mac_gate/gate    192    198      +0.046    +0.046   0
lane[5].correlator/mac_gate/gate    192    198      -0.162    -0.028   1
lane[6].correlator/mac_gate/gate    192    198      +0.116    +0.116   0
lane[7].correlator/mac_gate/gate    192    198      +0.055    +0.055   0
reformer/sum_gate/gate              1370   231      +0.076    +0.076   0
=================================== ====== ======== ========= ======== =======

Repair after the tree met setup with +0.027 ns and hold with +0.030 ns at
placement parasitics (signoff_2p0a). The worst paths after the tree, with
propagated clocks, were the bank read paths (+0.09 ns, ``bank[1]``), the
divider (+0.15 ns) and the profile entries (+0.19 ns), each within 3% of the
period.

5 Routed paths
==============

Global routing read -0.46 ns (TNS -11.95 ns) on the divider, ``interpolator/step[0]``
to ``interpolator/remainder[15]``, with a clock 0.41 ns later at launch than
at capture: the two registers hang on branches of the register tree that
part at its first level. The routed database of the flow's final report,
with extraction, met setup with +0.18 ns and TNS 0, so the divider was left
as it is (section 6). The ECO stage read -0.178 ns on its capacitance
scaled by 1.12 at slow and ended with +0.278 ns (nominal extraction), hold
+0.041 ns, no slew, capacitance or fanout miss.

The worst paths of the sign-off (run signoff_2p0a, scripts/path_summary.py
on its reports) are given below, with the clock arrivals at the register
clock pins:

.. code-block:: text

   Liberty 0.1.4, func setup, slow
   +0.068  bank[5].store/read_data[10] -> lane[5].correlator/mac[0].unit/product[13] (D)
           clock at launch 3.448, at capture 2.797 ns; data 6.397 ns in 26 stages
   +0.084  bank[2].store/read_data[26] -> lane[2].correlator/mac[1].unit/product[13] (D)
           clock at launch 3.433, at capture 3.013 ns; data 6.678 ns in 28 stages
   +0.237  bank[6].store/sram/memory -> bank[6].store/read_data[6] (D)
           clock at launch 3.317, at capture 2.997 ns; data 6.829 ns (macro access 6.824)

   Liberty 0.1.4, func hold, fast
   +0.034  lane[6].correlator/mac[0].unit/product[0] -> mac[2].unit/valid_capture (SCD)
           clock at launch 1.296, at capture 1.481 ns; data 0.166 ns
   +0.035  lane[6].correlator/lag_register[17] -> mac[2].unit/half_capture (SCD)
           clock at launch 1.291, at capture 1.482 ns; data 0.172 ns

   Liberty 0.1.3, func setup, slow
   +0.293  bank[6].store/sram/memory -> bank[6].store/read_data[6] (D)
           clock at launch 3.294, at capture 3.029 ns; data 6.828 ns

   Liberty 0.1.3, func hold, fast
   +0.070  lane[0].correlator/previous[11] -> lane[0].correlator/previous[15] (SCD)
           clock at launch 1.314, at capture 1.493 ns; data 0.149 ns

The worst setup path with 0.1.4 starts at a bank's read capture register in
``segment_bank`` and ends at a MAC product, as the review expected (case G7).
Its capture clock arrives 0.65 ns before its launch clock. The gated MAC
branch of lane 5 was compared by the balance step with the ungated registers
of its lane, whose mean it matched within 0.03 ns, while the bank's capture
registers sit on the register tree 0.65 ns later (case G3). The data path
itself, 6.397 ns, would leave about +0.7 ns with the two clocks equal. Adding
the bank capture registers to the comparison is the next step for margin; it
was not done, because the sign-off met the grade without it.

The clock tree of ``clk`` (own clock report on the final database, each
corner's scaled extraction, either revision within 2 ps) spans 2.844 to
3.527 ns at slow, a skew of 0.683 ns, and 1.261 to 1.558 ns at fast, 0.296 ns,
over 7,735 registers and 9 SRAM clock pins (SRAMs 2.885 to 3.136 ns at slow,
1.287 to 1.373 ns at fast). ``pclk`` spans 0.515 to 0.530 ns at slow. Release
1.1 read 0.525 ns and 0.249 ns of ``clk`` skew on its tree.

6 A divider change that was not kept
====================================

Before the routed figures were in, a divider change was tried in a build of
its own (run grade_div, 4 flow threads to global routing): each divide step
stores its remainder already doubled, so that the shift select on
``step == 0`` leaves the subtractor's input. It placed at +0.30 ns against
+0.22 ns, but read -0.47 ns (TNS -22.51 ns) at global routing, where the worst
path moved to a bank read into a MAC. It was dropped, since the unchanged
divider met setup after routing, and its bench run was stopped before it
ended.

7 Not run
=========

The grade_before build was not routed. The gate balance step was not tried
with the bank capture registers in its comparison.
