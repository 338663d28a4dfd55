.. ===========================================================================
.. flat_size1.rst : scratch run with flat synthesis
.. ===========================================================================

=============================================
Run record: flat synthesis on the frozen outline
=============================================

1 Run
=====

``make flat-size`` ran the flow's stages from synthesis to detailed
placement in ``build/flat`` with ``SYNTH_HIERARCHICAL`` = 0 on make's command
line and four threads, at commit b7816d6. Nothing else differs from the
release flow, whose database and stamps it does not touch. The same figures
came from two runs, one in a worktree of that commit and one through the make
target. ``scripts/netlist_size.tcl`` counted the standard cells of
``2_floorplan.odb`` and ``3_place.odb``, macros, taps and fill left out.

2 Figures
=========

The flat netlist is compared with the hierarchical one of run signoff_clean1
at the same stages in the following table.

============================================ ================= =================
Figure                                       signoff_clean1    flat_size1
============================================ ================= =================
Cells at synthesis, macros included          53,880            100,143
Standard cells at the floorplan              54,629            50,560
Standard-cell area at the floorplan (um2)    956,069           917,967
Flip-flops                                   7,818             7,519
Utilization of the L core, floorplan         54.2%             53.0%
Placed standard cells                        60,011            55,699
Placed standard-cell area (um2)              1,007,212         967,280
Utilization of the L core, placed            55.9%             54.6%
Placed worst setup slack, slow (ns)          +0.97             -0.05
Placed total negative slack, slow (ns)       0.00              -0.05
============================================ ================= =================

Flat synthesis leaves about 52,000 ABC buffers in the netlist, which the
floorplan step removes, so the cells are compared from the floorplan on. There
the flat netlist is 4.0% smaller in standard-cell area, under the 5% at which
a derivative outline would be worth drawing for it. Flat synthesis merges
equal registers across units, 299 flip-flops fewer, and maps the peak
interpolator's remainder chain as a ripple of NOR2 and inverter pairs, 51
stages that miss setup by 0.05 ns at placement.

.. code-block:: text

   2_floorplan: cells 50560, area 917967 um2; buffers 0, 0 um2; without buffers 50560, 917967 um2
   3_place: cells 55699, area 967280 um2; buffers 5155, 49337 um2; without buffers 50544, 917943 um2
   Utilization of the L core: 53.0% after scan replacement, 54.6% placed
   wns max -0.05

3 Not run
=========

The flat netlist was not routed, and no check of the sign-off ran on it.
