.. ===========================================================================
.. clock_tree_2p1.rst : power breakdown and clock distribution of release 2.1
.. ===========================================================================

=========================================================
Run record: power breakdown and clock tree, release 2.1
=========================================================

1 Breakdown of release 2.0
==========================

Run ``breakdown_2p0`` repeated the power check on release_2p0's database
(``signoff run signoff/aberration_corrector.toml --only power`` and with
``-D revision=0p1p3``, each with its own output folder, 4 min) and summed its
``power/instances.tsv`` with ``scripts/power_breakdown.py``. The figures equal
those of release_2p0. The groups and units with Liberty 0.1.4 are given below.

.. code-block:: text

   Power by group, release_2p0, Liberty 0.1.4 (mW)
     power            121.32
     clock             41.70
     sequential        34.82
     combinational     11.50
     macro             33.31
     leakage            0.02
     internal          98.32
     switching         22.99
   
   Power by unit, release_2p0, Liberty 0.1.4 (mW)
     Unit                                     Cells    SRAM   Flops   Gates   Logic   Total
     clock tree                                2109    0.00    0.00    0.00   41.64   41.64
     profile unit                              7930    0.00    5.60    0.00    0.06    5.65
     bank 6                                     458    3.85    0.62    0.00    0.03    4.50
     bank 2                                     415    3.87    0.61    0.00    0.01    4.49
     bank 5                                     472    3.85    0.60    0.00    0.05    4.49
     bank 3                                     422    3.88    0.60    0.00    0.01    4.48
     bank 4                                     457    3.82    0.62    0.00    0.02    4.47
     bank 7                                     466    3.81    0.60    0.00    0.03    4.45
     bank 0                                     411    3.84    0.60    0.00    0.01    4.45
     bank 1                                     427    3.84    0.59    0.00    0.01    4.44
     lane 0                                    4237    0.00    2.22    0.01    1.30    3.53
     lane 5                                    4230    0.00    2.19    0.01    1.34    3.53
     lane 2                                    4231    0.00    2.19    0.01    1.33    3.52
     lane 7                                    4206    0.00    2.21    0.01    1.30    3.52
     lane 6                                    4212    0.00    2.17    0.01    1.26    3.43
     lane 4                                    4216    0.00    2.16    0.01    1.26    3.43
     lane 3                                    4227    0.00    2.17    0.01    1.24    3.42
     lane 1                                    4234    0.00    2.16    0.01    1.24    3.41
     beamsum store                              294    2.55    0.35    0.00    0.04    2.95
     reformer                                  6365    0.00    2.16    0.00    0.17    2.33
     peak interpolator                         3607    0.00    1.20    0.00    0.04    1.23
     output                                     872    0.00    0.87    0.00    0.04    0.91
     input                                      510    0.00    0.74    0.00    0.00    0.75
     sequencer                                  642    0.00    0.70    0.00    0.03    0.73
     APB crossing                               677    0.00    0.72    0.00    0.00    0.72
     hold buffers                              5947    0.00    0.00    0.00    0.44    0.44
     repair and port buffers (top level)       2033    0.00    0.00    0.00    0.24    0.24
     APB registers                              384    0.00    0.13    0.00    0.00    0.13
     reset synchronisers                         16    0.00    0.02    0.00    0.00    0.02
     sum                                      68707                                  121.32
   POWER BREAKDOWN PASS

With Liberty 0.1.3 the total is 120.06 mW (clock 41.11, sequential 34.76,
combinational 10.88, macro 33.31 mW).

The tree is the largest item. 1,871 ``sg13g2_buf_16`` cells, the tree's only
buffer, draw 27.5 mW of internal power and 13.7 mW of switching power. The
clock report (``scripts/clock_report.tcl`` on the library ECO's database with
its scaled extraction) counts 2,052 tree cells (85,302 um2) on 28 levels and
235,010 um of clock wire (Metal2 78,373, Metal3 118,814, Metal4 25,368,
Metal5 12,456 um). The tree cells by type are 1,816 ``sg13g2_buf_16``, 40
``sg13g2_buf_8``, 3 smaller buffers, 9 clock gates and 193 inverters. The
arrivals by unit are given in the following table.

================================== ===== ======================= =======================
Unit                               Sinks Slow min/mean/max (ns)   Fast min/mean/max (ns)
================================== ===== ======================= =======================
bank[0].store                        104 3.019 / 3.238 / 3.287   1.341 / 1.437 / 1.479  
bank[1].store                        104 3.025 / 3.243 / 3.315   1.345 / 1.443 / 1.500  
bank[2].store                        104 2.885 / 3.226 / 3.283   1.287 / 1.432 / 1.474  
bank[3].store                        104 3.030 / 3.230 / 3.312   1.355 / 1.438 / 1.499  
bank[4].store                        104 3.073 / 3.189 / 3.283   1.354 / 1.416 / 1.490  
bank[5].store                        104 3.070 / 3.213 / 3.291   1.352 / 1.437 / 1.497  
bank[6].store                        104 3.128 / 3.181 / 3.243   1.373 / 1.407 / 1.456  
bank[7].store                        104 3.071 / 3.200 / 3.249   1.347 / 1.426 / 1.464  
beamsum                               52 3.035 / 3.133 / 3.147   1.338 / 1.379 / 1.390  
control                              136 3.124 / 3.149 / 3.231   1.370 / 1.387 / 1.439  
core_reset                             2 3.178 / 3.178 / 3.178   1.395 / 1.395 / 1.396  
crossing                             111 3.131 / 3.152 / 3.189   1.376 / 1.391 / 1.413  
input_port                           153 3.011 / 3.138 / 3.156   1.330 / 1.382 / 1.395  
interpolator                         265 3.120 / 3.148 / 3.224   1.367 / 1.385 / 1.433  
lane[0].correlator                   208 3.094 / 3.208 / 3.317   1.371 / 1.422 / 1.506  
lane[1].correlator                   198 3.122 / 3.189 / 3.317   1.370 / 1.413 / 1.506  
lane[2].correlator                   198 3.013 / 3.206 / 3.300   1.329 / 1.422 / 1.487  
lane[3].correlator                   198 3.095 / 3.216 / 3.315   1.374 / 1.429 / 1.503  
lane[4].correlator                   198 3.122 / 3.142 / 3.204   1.371 / 1.385 / 1.420  
lane[5].correlator                   198 3.123 / 3.145 / 3.209   1.371 / 1.385 / 1.429  
lane[6].correlator                   198 3.039 / 3.145 / 3.183   1.335 / 1.385 / 1.404  
lane[7].correlator                   198 3.122 / 3.146 / 3.216   1.369 / 1.384 / 1.438  
lane[0].correlator (gated)           192 2.998 / 3.006 / 3.017   1.332 / 1.335 / 1.343  
lane[1].correlator (gated)           192 3.481 / 3.487 / 3.493   1.532 / 1.538 / 1.543  
lane[2].correlator (gated)           192 3.205 / 3.216 / 3.230   1.419 / 1.427 / 1.436  
lane[3].correlator (gated)           192 3.504 / 3.515 / 3.527   1.539 / 1.551 / 1.558  
lane[4].correlator (gated)           192 3.062 / 3.083 / 3.110   1.332 / 1.349 / 1.364  
lane[5].correlator (gated)           192 2.977 / 2.989 / 3.010   1.304 / 1.310 / 1.321  
lane[6].correlator (gated)           192 3.161 / 3.168 / 3.175   1.377 / 1.382 / 1.388  
lane[7].correlator (gated)           192 3.106 / 3.116 / 3.126   1.357 / 1.365 / 1.371  
profile                             1280 3.120 / 3.159 / 3.320   1.369 / 1.393 / 1.506  
reformer                             231 3.123 / 3.177 / 3.316   1.369 / 1.407 / 1.503  
reformer (gated)                    1370 2.844 / 3.044 / 3.202   1.261 / 1.354 / 1.451  
result_port                          173 3.117 / 3.140 / 3.173   1.370 / 1.384 / 1.408  
================================== ===== ======================= =======================

The flip-flops draw 33.2 mW, about 4.2 uW each, mostly on their clock pins,
and the eight bank SRAMs 3.8 mW each. The breakdown set the order of the work:
the tree first, then the registers and SRAMs.

2 Tree trials
=============

Each trial ran the tree stage and, where noted, global routing on release
2.0's placement (``3_place.odb`` of release_2p0, 4 threads), in a frozen copy
of the flow. Arrivals are from ``scripts/clock_report.tcl`` with placement or
global-route parasitics, power is ``report_power`` at typ with the sign-off's
workload activity on the same parasitics (release 2.0's tree measured 121.8 mW
so against 121.3 mW signed off). The results are given in the following table.

.. code-block:: text

   ===== ====================================================== ====== ============= ============= ======== ===== ======
   Trial Change                                                 Stage  Slow (ns)     Fast (ns)     Skew     Power Hold
                                                                       min-max       min-max       slow/fst mW    bufs
   ===== ====================================================== ====== ============= ============= ======== ===== ======
   2.0   Stock settings, ``sg13g2_buf_16``, every 100 um         tree   3.129-3.706   1.485-2.036   .58/.55  121.8 4,942
   e1    Buffers every 450 um, clock wires on Metal4-Metal5,     tree   1.783-2.224   0.796-1.110   .44/.31  113.8 1,332
         no dummy loads                                          groute 1.818-2.219   0.806-1.092   .40/.29  115.9
   e2    e1 with ``buf_8`` branches and ``buf_4`` leaves         tree   2.139-2.598   0.931-1.231   .46/.30  101.7 1,387
   e5    e2 with ``-balance_levels``                             tree   identical to e2
   e3    Trunks from the pin to one tree per region of the L,    tree   1.146-2.346   0.504-1.146   1.20/.64 100.2 2,889
         gates at their registers' centroid
   e4    e3, reformer gate cloned per region, region balance     tree   1.335-1.818   0.587-0.848   .48/.26  100.1   520
   e6    e4, gated branches against their launching registers    tree   1.375-1.826   0.598-0.825   .45/.23  100.1   696
   e8    e6, leaf buffers for registers on branch buffers,       tree   1.406-1.826   0.624-0.825   .42/.20  100.2   692
         gate tolerance 0.05 ns                                  groute 1.425-1.867   0.636-0.856   .44/.22  102.3
   ===== ====================================================== ====== ============= ============= ======== ===== ======

Trial e7 was meant to add the leaf step, but its buffer insertion found no
pins (the names were escaped twice, ``RSZ-3015 no loads specified``) and its
database equalled e6's, which e8 repaired.

The three designs are the stock builder with derived settings (e1, e2), the
regional trunks (e3, e4) and the regional trunks with balance steps (e6, e8).
Release 2.0 had put its insertion delay into the trunk repeaters: with
buffers every 100 um and ``sg13g2_buf_16`` throughout, the latest register sat
at 3.7 ns with placement parasitics. Derived spacing and cells took the
latest arrival to 1.8 to 2.6 ns and the tree's power down by 20 mW. In e3 the
regions were unbalanced (the south leg's registers 0.15 ns ahead) and the
gated branches hung at the regional trees' leaves, 0.2 ns (lanes) and 0.5 ns
(reformer, one gate for registers beside every bank) behind. Cloning the
reformer gate and the region and gate balance took the spread to 0.45 ns.

The remaining skew has two causes, read from the arrival tables. The tree
builder hangs some registers on a branch buffer next to the leaf buffers that
it drives, one level early (146 registers at 1.33 to 1.45 ns in e4, bank 4's
read capture registers among them), which the leaf step repairs. The other is
the spread inside the corner block's gated reformer tree, 846 registers on one
gate over the whole block (1.49 to 1.87 ns at global route in e8), which no
step of this flow balances. The trial at global route (e8) meets the latency
target with 0.73 ns to spare and misses the skew targets by 0.09 ns at slow
and 0.02 ns at fast.

3 Release run release_2p1a
==========================

``make signoff`` in a clean clone of 89aa4f4, build/ linked to an empty
folder, 8 flow threads, built the design with the bank gap and the new tree
and stopped after 55 minutes in the library ECO (exit 2):

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (2).
    lane\[2\].correlator/mac\[0\].unit/_0911_ (sg13g2_inv_1) overlaps fanout15302 (sg13g2_buf_2)
    reformer/holding\[150\]$_DFF_P__2531 (sg13g2_tiehi) overlaps fanout15304 (sg13g2_buf_4)
   [ERROR DPL-0033] detailed placement checks failed.

The ECO locks every start cell around legalisation, resized ones included,
and two cells that its setup sizing had grown no longer fit in place. Commit
418adf3 leaves resized cells free to move with the new buffers (their nets are
rerouted as any moved cell's are). The stage has not been run again, so no
2.1 database was routed through the ECOs or signed off.

The tree on this run's own placement, measured as in section 2, is given in
the following table. Every clock target is met at the tree and at global
route; the final database was not reached.

=========== ============= ============= ============ ============ ==========
Stage       Slow (ns)     Fast (ns)     Skew slow    Skew fast    Power (mW)
=========== ============= ============= ============ ============ ==========
Tree        1.592-1.875   0.682-0.841   0.283        0.159
Global rte  1.625-1.939   0.713-0.909   0.315        0.195        102.4
=========== ============= ============= ============ ============ ==========

The tree step inserted 20 leaf buffers, delayed the corner block by two and
the south leg by three region stages, and repair added 680 hold buffers
(4,942 in release 2.0). At global route the worst setup slack was -0.400 ns
and the worst hold slack -0.230 ns, before the routed-database repair, against
-0.46 ns setup in release 2.0 at the same stage.

4 Not run in release_2p1a
=========================

The routed database of 2.1, both sign-offs, the views, the own clock report on
the final database with each corner's extraction, the power check of 2.1, the
pin comparison, the extra DRC rules on 2.1 and ``--release`` were not run in
release_2p1a; section 6 gives the run that did.

5 Faults of release_2p1a and their fixes
========================================

Run libeco_2p1a_confirm copied release_2p1a's build folder to a folder of its
own and ran ``make lib-eco`` there at 418adf3 (4 threads). Round 1 legalised
its 100 new and 5 resized cells with no failure (max displacement 98.4 um)
and routed them, so the DPL-0033 stop is fixed. The round did not close, and
the run was stopped by hand after its first routing, because its start
figures showed two further faults of release_2p1a's database:

.. code-block:: text

   [INFO FLW-0961] round1_start slow        setup  -3.116 ns, hold  -0.081 ns
   [INFO FLW-0961] round1_start slow_0p1p3  setup  -3.034 ns, hold  -0.028 ns
   [INFO FLW-0962] round1_start electrical: slew 1, capacitance 4, fanout 11 pins over

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: lane[2].correlator/mac_gate/gate (clock gating-check end-point)
     5    0.313    1.961    1.493    7.968 ^ fanout15305/X (sg13g2_buf_1)
     8    0.362    2.284    1.949    9.917 ^ fanout15304/X (sg13g2_buf_1)
                                    -3.116   slack (VIOLATED)

* Scan enable to the clock gates. The flow's constraints free ``scan_en``
  and time it on ``clk``. The tree step clones the reformer's gate and moves
  every gate to its registers' centroid, so the placement buffer that feeds
  the gates' ``SCE`` pins got 13 loads (limit 8) and 1.8 ns of slew at the
  gates (placement estimates on the stage databases: +0.11 ns after the tree,
  +0.03 ns at global route). Global route then began with 10 fanout misses,
  antenna diodes added loads (16 after repair), and the routed ECO mended
  the fanout with ``sg13g2_buf_1`` chains driving 0.3 to 0.4 pF: -2.6 ns
  after the ECO, -4.2 ns on its final database. The sign-off holds
  ``scan_en`` low in func and times it at 40 ns in shift, so only the flow
  saw it, but the library ECO cannot close while it stands. Fix 3dfb2c6: the
  tree step repeats the placement's ``repair_design`` after its balance
  steps, while cells can still move.
* Clock nets named like their buffers. The trunk stages and the balance
  buffers had nets of the same name as their instances (``clock_sw``,
  ``sram_clock_delay14494``), and the routed stage's SPEF named their
  internal nodes ``clock_sw:25``. The ECO read 1,000 and more STA-1652
  warnings (``pin clock_nw:25 not found``): the reader takes such a node
  for a pin of the instance of that name and drops it, and the ECO renamed
  48 cells apart from their nets only after that reading. Fix ffb033a: every
  such net ends in ``_net``.

6 Run release_2p1b
==================

Run release_2p1b is ``make signoff`` in a clean clone of b26c09d, build/
linked to an empty folder, 8 flow threads. Each failing stage was fixed at
its cause and the run restarted from that stage in the same folder:

* From the tree at ffb033a and 3dfb2c6 (the two faults of section 5, found
  while the run placed), and at caaf8b4 (review R2). Placement had passed
  the floorplan check with the new keep-out of banks 6 and 7
  (``check_floorplan: passed``, scan pins from 1,477.04 to 1,985.04 um).
* From the tree at 0c6c9d2. At global route the flow read 10 fanout misses,
  all on clock nets, which its repair leaves alone:

  .. code-block:: text

     clkbuf_0_lane[0].correlator/mac_clk/X      8     32    -24 (VIOLATED)
     ... the same for lanes 1 to 7, clkbuf_0_pclk and clkbuf_0_reformer/sum_clk

  The tree builder's top buffer of a tree narrower than the 450 um buffer
  distance drives every cluster buffer itself. The tree step now splits any
  clock driver over 8 loads (40 ``sg13g2_buf_8`` on this tree, no miss
  left). Global route then began with no fanout miss.
* From global route at 8c28e95. Detailed routing took the trunk rule with 0
  violations, but the ECO rerouted the clk pin's 20 um stub to the root
  under it into a wire that reached neither terminal, and stopped on the
  extraction:

  .. code-block:: text

     [WARNING ODB-0395] cannot order clk
     [WARNING RCX-0114] Net 235 clk does not start from an iterm or a bterm.
     [ERROR STA-1670] .../eco/7_eco_after.spef line 257726, syntax error

  The stub keeps the default rule now; the 13 stage nets keep the trunk
  rule. Before its repair the ECO had read setup -0.498 ns, hold -0.247 ns,
  12 slew and 6 fanout misses on the routed database (release 2.0: -0.178,
  -0.109, 18 and 4).

* Library ECO at 8c28e95 (restarted from global route at 6 threads). The
  ECO stage now ended (``Repaired: setup -0.537 ns, hold 0.039 ns, slew 9,
  capacitance 0, fanout 0``), and the library ECO's first round read
  -0.932 ns at slow, only on the clock gates' test enables:

  .. code-block:: text

     lane[1].correlator/mac_gate/gate/SCE (sg13g2_slgcp_1)    7.990    8.923   -0.932 (VIOLATED)
     reformer_sum_gate_gate_nw/SCE (sg13g2_slgcp_1)           7.957    8.863   -0.906 (VIOLATED)
     lane[0].correlator/mac_gate/gate/SCE (sg13g2_slgcp_1)    7.983    8.875   -0.892 (VIOLATED)
     lane[2].correlator/mac_gate/gate/SCE (sg13g2_slgcp_1)    7.894    8.780   -0.885 (VIOLATED)
     lane[2].correlator/mac[0].unit/product[14]$_DFF_PN0_/D   8.803    8.742    0.061 (MET)

  The flow's constraints time ``scan_en`` on ``clk`` with the port budget
  of 3.2 ns after the registers' mean arrival (1.7 ns at slow), while the
  designed tree clocks each gate near its region's top (0.8 ns). The flow
  repairs no clock gating check, so the enable kept the buffers of the
  placement's fanout repair (an ``sg13g2_buf_1`` driving 0.28 pF, 1.75 ns
  of slew at the gates). The func mode holds ``scan_en`` low and the shift
  mode times these paths at 40 ns, so the flow's constraints now bound them
  at two periods, as they already bound the enable's paths into the pclk
  chain (0df2cb9). With that bound the ECO's database read +0.37 ns on its
  nominal extraction. The change of the flow's constraints makes every stage
  stale, so the run was stopped there, and run release_2p1 began from a
  clean clone.

Changes of the clock review (design review section 4), in release_2p1b:
R1, the SRAM window against the earliest capture register with the last
buffer taken out when it would leave less than 0.05 ns (c08d9b3); R2, no
climb above a region driver and removal of unloaded buffers (caaf8b4); R3,
the gate report ``4_clock_gates.rpt``; R6, the trunk stages and gates
legalised before the tree; R7, banks 6 and 7 keep 28.08 um on their west
side; and the trunk nets' rule of double width and spacing (b26c09d).

7 Run release_2p1
=================

Run release_2p1 is ``make signoff`` in a clean clone of e12362f (whose flow
files equal those of 0df2cb9; e12362f adds records only), build/ linked to
an empty folder, 8 flow threads, on a machine of 15 cores. Every stage from
synthesis to the routed ECO ran once, in 2 h 14 min. The library ECO then
stopped in its first round, and the run was restarted from that stage in the
same folder at 5027d89, which changes only ``flow/lib_eco.tcl``; every stage
before it stayed current by its input hashes (``make stale``).

Figures of the stages before the ECOs, from the run's log:

.. code-block:: text

   [INFO FLW-0977] clock_root legal at 1462.08 26.46 um
   [INFO FLW-0971] clk region sw: 2959 sinks
   [INFO FLW-0971] clk region nw: 1143 sinks
   [INFO FLW-0971] clk region se: 738 sinks
   [INFO FLW-0949] 40 clock buffers for drivers over the fanout limit of 8
   [INFO FLW-0945] 12 leaf buffers for registers on branch buffers
   [INFO FLW-0981] clock_trunk rule on 13 nets: clock_root_net clock_sw_1_net ...
   worst slack max 0.241       (after the tree)
   worst slack min 0.032
   [INFO FLW-0960] before: slew 34, capacitance 0, fanout 0     (global route)
   worst slack max -0.311      (global route, before the routed repair)
   worst slack min -0.231
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0950] Routed: setup -0.012 ns, hold -0.221 ns, slew 4, capacitance 1, fanout 4
   [INFO FLW-0950] Repaired: setup -1.682 ns, hold 0.021 ns, slew 5, capacitance 0, fanout 0

The SRAM step left every SRAM clock pin ahead of the earliest of its 32 read
capture registers at the tree (FLW-0941: 0.058 to 0.177 ns ahead).

Two faults showed in the ECOs:

* The routed ECO's design repair mended four fanout misses on the scan
  enable's input buffer with ``sg13g2_buf_1`` chains, which it timed with no
  parasitics on the new nets (``EST-0027 no estimated parasitics``), so its
  setup repair saw nothing. On the routed and extracted result the path from
  ``scan_en`` to the flops' ``SCE`` read -1.682 ns (``fanout15193``, an
  ``sg13g2_buf_1`` with 1.64 ns of slew, driving 0.26 pF). The library ECO's
  sizing took its first round from -2.053 ns to +0.201 ns at slow by
  resizing five cells (the input buffer to ``sg13g2_buf_2`` and both fanout
  buffers to ``sg13g2_buf_4``). The sign-off holds ``scan_en`` low in func,
  so only the flow's constraints time this path; the routed ECO was not
  changed, which leaves its repair blind to the parasitics of the nets that
  it adds.
* The library ECO's detailed route stopped after its last iteration with 0
  violations:

  .. code-block:: text

     Error: clock_se_net 4 pin not visited #guides = 69
     Error: checkConnectivity break, net clock_se_net
     [ERROR DRT-0206] checkConnectivity error.
     Error: lib_eco.tcl, 383 DRT-0206

  ``clock_se_net``, a trunk stage with the ``clock_trunk`` rule, was not
  touched by the ECO: a copy of the round (run libeco_2p1_trials) printed
  every new and resized cell and every rule net without a wire: no rule net
  had lost its wire, no new or resized cell is on the net, and the nearest
  new cell (a bank 4 drive buffer at 1,821.1, 514.1 um) lies 6 um below its
  Metal5 segment and 50 um from the via stack at its nearest pin. Two variants of the round ran
  side by side on copies of the build folder (7 threads each): with the rule
  taken off every net before routing, the route stopped on the same net
  (58 guides); with the wires of the 97 nets that carry a rule (the 13 trunk
  stages and the tree builder's own) destroyed and routed again from their
  global route, the route ended clean, round 1 read setup +0.186 ns and hold
  -0.013 ns at fast with 0.1.4, and round 2 (3 hold buffers) met the ECO's
  targets (``FLW-0966 Targets met``). The cause inside the router was not
  found. Fix 5027d89: every round routes the rule nets again.

From the library ECO at 5027d89 the run went on: round 1 read setup
+0.186 ns at slow and hold -0.013 ns at fast with 0.1.4, round 2 added 3
hold buffers and met the ECO's targets (``FLW-0966 Targets met, the ECO
ends with 8_libeco_round2``). The own checks passed (cell list, hold
buffers 844 or 0.58% of the standard-cell area, four-state with 0
failures, scan shift through 16 chains of 7,866 flops), and the clock report
read the figures of section 8 with the ``clk`` skew at slow over its target,
open under ``clock_tree``. Both sign-offs then ran side by side. With 0.1.3
every check that had ended passed, power included (98.95 mW by the sum of
its ``power/instances.tsv``). With 0.1.4 the electrical check failed:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 2038 s
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst input_port/bank_write_data[31]$_DFFE_PP_/Q 300.5 fF (at most 300)
        fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst input_port/bank_write_data[31]$_DFFE_PP_/Q 300.5 fF (at most 300)

The ECO's own counts read no capacitance miss on the same extraction. In a
session of OpenSTA on the final database and its slow SPEF, the report of
the 5 pins of least capacitance slack (units in fF) gave

.. code-block:: text

   input_port/bank_write_data[31]$_DFFE_PP_/Q  300.00  300.53   -0.53 (VIOLATED)
   input_port/bank_write_data[30]$_DFFE_PP_/Q  300.00  291.59    8.41 (MET)

while ``sta::max_capacitance_violation_count`` returned 0 in the same
session, and the ECO's ``-violators`` report was empty. OpenSTA therefore
reads the load as the sign-off does but does not count a miss of half a
femtofarad; that it compares with a tolerance is inferred from these
readings, not read in its source. Fix 5828333: the ECO counts a driver as
over from 95% of its limit, from the report's figures in fF at each corner
(on this database: the two nets above and ``bank[1].store/write_stage``,
289.4 fF), buffers it like any other miss, and fails a round whose 500 pins
read at a corner are all within the bound. The run was stopped by hand
while the sign-offs were still running and restarted from the library ECO
at 5828333.

From the library ECO at 5828333 the run ended with exit 0 after 1 h 40 min:
the library ECO closed in two rounds (round 1 buffered the three nets near
their capacitance limit), the own checks passed with the clock target open,
both sign-offs ended SIGNOFF PASS (29 passed each; not applicable: frozen,
rebuilt, levels, faults, record), the views of both revisions and their
three tests passed, ``make pin-compare`` found 319 pins equal to release
1.1's, and the clock report failed on both of its bad inputs as it must.
Run release_2p1_bars then ran ``--release`` on each revision, side by side
with ``-j 3`` in a clone of 7aaabc4 on the same build folder: SIGNOFF PASS,
30 passed each.

The extra DRC on the final GDS (run drc_extra_2p1b, ``make drc-extra``
with its own output folder, 63 min beside the release bars) found 0 markers
in all 9 report databases, M1.b and NW.b1 included, as on the first library
ECO's GDS (drc_extra_2p1).

Not run: the three attempts at the ``clk`` skew at slow; a single uninterrupted ``make signoff`` of 5828333 from an
empty folder (the stages before the library ECO ran at e12362f, whose flow
inputs they hash equal).

8 The 2.1 database
==================

Figures of the final database of run release_2p1 (the library ECO's, at
5828333), from the own checks of ``make signoff`` unless stated.

The clock report with each corner's scaled extraction and Liberty 0.1.4 is
given below (0.1.3: slow 1.500 to 1.955 ns, skew 0.455 ns; fast skew
0.199 ns). The skew at slow misses its 0.35 ns target; the skew at fast
(0.20 ns) and the latest arrival (2.60 ns) are met.

.. code-block:: text

   Clock  Corner   Sinks  Macros   Tree  Min (ns)  Max (ns) Mean (ns) Skew (ns)
   clk    slow      7735       9   1456     1.499     1.952     1.710     0.453
   clk    fast      7735       9   1456     0.658     0.857     0.751     0.199
   clk    typ       7735       9   1456     0.956     1.253     1.094     0.296
   pclk   slow       140       0     37     0.556     0.576     0.568     0.020
   pclk   fast       140       0     37     0.229     0.249     0.242     0.019
   pclk   typ        140       0     37     0.351     0.370     0.363     0.019

   clk    slow   earliest   1.499 ns bank[1].store/sram/memory/A_CLK
   clk    slow   latest     1.952 ns reformer/even_low[0]$_DFF_P_/CLK
   FAIL clk skew 0.453 ns at slow is above the 0.350 ns limit
   clock_report: 1 target misses, open as clock_tree in .../signoff/pending

Every SRAM clock pin leads the earliest of its 32 read capture registers:
by 0.042 (bank 3) to 0.199 ns at slow, 0.011 to 0.070 ns at fast and 0.024
to 0.119 ns at typ.

The tree of ``clk`` on the final database (``make clock-image``): the
trunk stages in black, the trees of the corner block (south-west), the west
leg (north-west) and the south leg (south-east), and the gated branches.

.. image:: ../doc/images/clock_tree.png
   :width: 100%

Tree of ``clk``: 1,456 buffers (458 ``sg13g2_buf_16``, 93 ``sg13g2_buf_8``,
905 ``sg13g2_buf_4``) and 11 clock gates on 12 levels, 36,444 um2; 1,468
nets, all routed, 199,047 um of wire (Metal2 52,091, Metal3 64,683, Metal4
36,845, Metal5 45,428 um). Release 2.0 had 2,052 tree cells on 28 levels
and 235,010 um. Tree of ``pclk``: 37 buffers, 3,228 um.

Levels of the ``clk`` tree by cell (level 0 is the root):

.. code-block:: text

   Level  buf_16  buf_8  buf_4  slgcp_1
   0           1
   1           2
   2           1      2
   3           1      2
   4           2      1
   5           5             3
   6           8             4        6
   7           9      8      5        5
   8          37     64      9
   9         264     16    209
   10        128           561
   11                      114

Hold buffers: 844 (842 ``sg13g2_buf_1``, 2 ``sg13g2_buf_4``), 6,139.9 um2,
0.58% of the standard-cell area (release 2.0: 5,947 and 3.78%).

Latest registers. The clock path to ``reformer/even_low[0]`` at slow (an
OpenSTA session on the database of the first library ECO of this run, whose
arrivals are within 3 ps of the final ones) runs through the root, the
south-west trunk, the region's two balance buffers (``clock_sw_delay``,
0.23 ns), ``clock_sw``, two tree levels, the reformer's gate (0.20 ns), its
fanout split (0.19 ns), a cluster buffer and a leaf. The region step
delayed the whole south-west region by 0.20 ns to the other regions' mean
(FLW-0944), and the gate balance judged the reformer's branch only against
the 379 registers that launch into it (+0.038 ns, no change), so the
gated registers of that region end 0.14 ns above the mean of all pins. The
arrivals by unit at slow range from 1.499 ns (SRAMs) and 1.588 ns (lane 2's
gated registers) to 1.952 ns (the reformer's gated registers, 1,370 pins,
mean 1.852 ns); the other units' means lie between 1.599 and 1.776 ns.

9 Power of the 2.1 database
===========================

The sign-off's power check of run release_2p1 (workload activity at typ)
summed by ``scripts/power_breakdown.py``, against the breakdown of release
2.0 in section 1. With Liberty 0.1.4 the total is 99.96 mW (121.32 in 2.0),
with 0.1.3 98.95 mW (120.06), both under the goal of 109.0 mW. The clock
group halves (41.70 to 20.89 mW); every unit other than the tree and the
hold buffers stays within 0.1 mW of 2.0.

.. code-block:: text

   Power by group, 0p1p4 (mW)
     power             99.96
     clock             20.89
     sequential        34.63
     combinational     11.14
     macro             33.30
     leakage            0.02
     internal          81.30
     switching         18.65
   
   Power by unit, 0p1p4 (mW)
     Unit                                     Cells    SRAM   Flops   Gates   Logic   Total
     clock tree                                1493    0.00    0.00    0.00   20.83   20.83
     profile unit                              7944    0.00    5.54    0.00    0.06    5.59
     bank 6                                     463    3.85    0.63    0.00    0.04    4.51
     bank 2                                     421    3.87    0.63    0.00    0.01    4.51
     bank 5                                     469    3.85    0.60    0.00    0.04    4.48
     bank 3                                     428    3.88    0.59    0.00    0.02    4.48
     bank 4                                     464    3.82    0.63    0.00    0.03    4.48
     bank 7                                     464    3.81    0.60    0.00    0.04    4.45
     bank 1                                     435    3.84    0.59    0.00    0.03    4.45
     bank 0                                     420    3.84    0.60    0.00    0.02    4.45
     lane 0                                    4240    0.00    2.23    0.01    1.29    3.52
     lane 5                                    4236    0.00    2.18    0.01    1.33    3.52
     lane 7                                    4214    0.00    2.19    0.01    1.31    3.51
     lane 2                                    4234    0.00    2.16    0.01    1.32    3.49
     lane 6                                    4216    0.00    2.16    0.01    1.26    3.42
     lane 4                                    4218    0.00    2.15    0.01    1.27    3.42
     lane 1                                    4235    0.00    2.15    0.01    1.26    3.41
     lane 3                                    4218    0.00    2.17    0.01    1.23    3.41
     beamsum store                              294    2.56    0.36    0.00    0.05    2.97
     reformer                                  6367    0.00    2.14    0.00    0.17    2.31
     peak interpolator                         3606    0.00    1.19    0.00    0.04    1.22
     output                                     873    0.00    0.86    0.00    0.03    0.89
     input                                      512    0.00    0.73    0.00    0.01    0.74
     sequencer                                  644    0.00    0.70    0.00    0.03    0.72
     APB crossing                               674    0.00    0.72    0.00    0.00    0.72
     repair and port buffers (top level)       1977    0.00    0.00    0.00    0.23    0.24
     APB registers                              383    0.00    0.13    0.00    0.00    0.13
     hold buffers                               844    0.00    0.00    0.00    0.05    0.05
     reset synchronisers                         16    0.00    0.02    0.00    0.00    0.02
     sum                                      63002                                   99.96

With Liberty 0.1.3 the groups are clock 20.54, sequential 34.58,
combinational 10.53, macro 33.30 and leakage 0.02 mW.

10 Attempt at the skew at slow
==============================

Diagnosis
---------

The arrivals of every ``clk`` sink at slow on the final database of run
release_2p1, grouped by region and clock gate (an OpenSTA session with the
slow Liberty and the library ECO's slow extraction; midpoint of early and
late arrival, as in the clock report), are given below in ns.

.. code-block:: text

   Region  Branch                          Sinks   Min    Mean   Max
   sw      ungated registers                2956   1.598  1.652  1.696
   sw      reformer gate (original)          841   1.890  1.929  1.952
   sw      lane 2 gate                       192   1.588  1.599  1.611
   sw      SRAM (beamsum)                      1   1.509  1.509  1.509
   nw      ungated registers                1135   1.623  1.684  1.726
   nw      reformer clone                    269   1.631  1.687  1.724
   nw      lane 0, 1, 3 gates            3 x 192   1.687  1.703  1.729
   nw      SRAMs (banks 0 to 3)                4   1.499  1.532  1.612
   se      ungated registers                 729   1.681  1.741  1.795
   se      reformer clone                    260   1.740  1.774  1.794
   se      lane 4, 5, 7 gates            3 x 192   1.715  1.751  1.792
   se      lane 6 gate                       192   1.631  1.639  1.650
   se      SRAMs (banks 4 to 7)                4   1.550  1.563  1.570

Only one branch stands out: the 841 registers behind the reformer's
original gate, 0.28 ns behind the ungated registers of their own region and
0.16 ns above any other pin. The spread inside the branch is 0.06 ns. The
same offset shows on the tree stage's database with the flow's estimate and
at global route (gated mean 1.932 ns against 1.648 ns for the region's
ungated registers), so it was built in by the tree step, not by routing.

The gate balance had judged that branch at +0.038 ns against its 379
launching registers and left it. Those registers, read again on the tree
stage's database, are 173 registers of the reformer's west-leg clone, 196 of
its south-leg clone and only 10 ungated registers. The single pass judged
the gates in database order: the original before its clones, while both
clones still lagged their own launching registers by 0.256 and 0.266 ns.
The clones then moved up three levels each, which took the original's
reference 0.22 ns earlier after it had been judged. Design review row R2
had named the risk (moving a gate up changes the offsets of others, which
are not measured again).

Fix
---

Commit c8db946 repeats the gate balance over every gate until a pass
changes none, at most four passes. A pass after the first takes up only a
branch more than 0.15 ns from its launching registers: in the first trial
below, lanes 1 to 3, which the first pass had left between two buffer steps
(0.13 to 0.15 ns each), swapped a level for a buffer and back in every pass.

Trials
------

Both trials ran the tree stage and global routing on release_2p1's
placement (its ``3_place.odb`` and stamps copied into a folder of their own,
4 threads), and were measured with global-route parasitics as in the
diagnosis.

* skew_2p1_att1 (the repeated passes without the 0.15 ns bound): the second
  pass moved the original reformer gate up two levels (+0.25 to -0.048 ns
  against its launching registers, ``clkbuf_1_0__f_clock_sw_net`` removed),
  and lanes 1 to 3 swapped a level for a buffer in every pass until the
  fourth. At slow 1.479 to 1.803 ns (skew 0.324 ns), at fast 0.648 to
  0.806 ns (0.158 ns).
* skew_2p1_att1b (c8db946): ``FLW-0986 Gate balance settled after 3
  passes``; pass 2 moved only the original reformer gate (two levels,
  -0.048 ns), pass 3 changed nothing. At slow 1.479 to 1.803 ns (skew
  0.324 ns; reformer branch 1.624 to 1.688 ns, mean 1.671), at fast 0.648 to
  0.806 ns (0.158 ns). The latest pin is now one of lane 4's gated registers
  and the earliest bank 1's SRAM, which leads its capture registers by
  design. Release_2p1 read 1.479 to 1.950 ns (0.471 ns) at the same stage.
  The worst setup slack at global route, before the routed repair, was
  -0.466 ns (release_2p1: -0.311 ns), on the same path from
  ``bank[2].store/read_data[13]`` into lane 2's MAC 3, whose launch is
  0.25 ns later than its capture and whose first net is an ``sg13g2_buf_1``
  of the placement's repair driving 0.21 pF.

Run release_2p1c
----------------

``make signoff`` in a clean clone of c8db946, build/ linked to an empty
folder, 8 flow threads.
Every stage ran once, with no stop: synthesis to the end of the library ECO
in 2 h 52 min beside the trials and a CI run, then the own checks, both
sign-offs side by side, the views of both revisions and their tests. The
stages' lines:

.. code-block:: text

   [INFO FLW-0977] clock_root legal at 1462.08 26.46 um
   [INFO FLW-0971] clk region sw: 2959 sinks / nw: 1143 sinks / se: 738 sinks
   [INFO FLW-0949] 40 clock buffers for drivers over the fanout limit of 8
   [INFO FLW-0945] 12 leaf buffers for registers on branch buffers
   [INFO FLW-0944] clock_sw registers at 1.741 ns mean, 1.542 before, 2 changes
   [INFO FLW-0943] pass 2: reformer/sum_gate/gate branch -0.048 ns against 379 launching registers, 2 changes
   [INFO FLW-0986] Gate balance settled after 3 passes
   worst slack max 0.247 / min 0.034                          (after the tree)
   [INFO FLW-0960] before: slew 30 ... after: slew 1          (global route)
   worst slack max -0.466 / min -0.213                        (global route, before the routed repair)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0950] Routed: setup 0.242 ns, hold -0.196 ns, slew 9, capacitance 2, fanout 3
   [INFO FLW-0950] Repaired: setup 0.469 ns, hold -0.052 ns, slew 6, capacitance 0, fanout 0
   [INFO FLW-0961] round1_start slow setup 0.311 ns, hold -0.022 ns ... fast hold -0.016 ns
   [INFO FLW-0968] 10 nets over a slew or capacitance limit buffered at their drivers
   [INFO FLW-0961] round1 slow setup 0.298 ns ... fast hold 0.030 ns; fast_0p1p3 hold 0.050 ns
   [INFO FLW-0968] 1 nets over a slew or capacitance limit buffered at their drivers
   [INFO FLW-0966] Targets met, the ECO ends with 8_libeco_round2

The routed database read +0.242 ns of setup before any ECO, against
-0.012 ns in release_2p1 (the cause of the difference was not traced), and
no stage stopped on DRT-0206.

Figures of the final database (the library ECO's), Liberty 0.1.4 unless
stated. The clock report of ``make signoff`` with each corner's scaled
extraction:

.. code-block:: text

   Clock  Corner   Sinks  Macros   Tree  Min (ns)  Max (ns) Mean (ns) Skew (ns)
   clk    slow      7735       9   1455     1.496     1.791     1.689     0.295
   clk    fast      7735       9   1455     0.661     0.799     0.741     0.139
   clk    typ       7735       9   1455     0.955     1.152     1.081     0.197
   pclk   slow       140       0     37     0.558     0.576     0.568     0.017
   pclk   fast       140       0     37     0.236     0.249     0.242     0.013
   pclk   typ        140       0     37     0.356     0.370     0.363     0.014

   clk    slow   earliest   1.496 ns bank[1].store/sram/memory/A_CLK
   clk    slow   latest     1.791 ns lane[5].correlator/peak_value[1]$_DFFE_PN0P_/CLK
   clk    fast   latest     0.799 ns reformer/bank_sample[5].previous_word[24]$_DFF_P_/CLK
   clk nets: 1467, 1467 routed, wire 198996 um (Metal2 52121, Metal3 64611, Metal4 36808, Metal5 45456)
   clock_report: passed

With 0.1.3: slow 1.497 to 1.792 ns (0.296 ns), fast 0.661 to 0.800 ns
(0.139 ns). Every SRAM clock pin leads the earliest of its read capture
registers, by 0.027 (bank 3) to 0.196 ns at slow and 0.006 to 0.069 ns at
fast. The reformer's 1,370 gated registers lie between 1.627 and 1.781 ns
at slow (1.890 to 1.952 ns for the original gate's 841 in release_2p1).

Tree of ``clk``: 1,455 buffers (457 ``sg13g2_buf_16``, 93 ``sg13g2_buf_8``,
905 ``sg13g2_buf_4``) and 11 clock gates on 11 levels, 36,399 um2 (the clock
report's table by level). Hold buffers: 745, 5,414.2 um2, 0.51% of the
standard-cell area.

Worst paths (sign-off reports, ``scripts/path_summary.py``):

.. code-block:: text

   0.1.4 func slow_1p08V_125C_setup
   slack +0.295  group clk  bank[2].store/read_data[13]$_DFF_P_ -> lane[2].correlator/mac[3].unit/product[14]$_DFF_PN0_ (D)
       clock at launch 1.806, at capture 1.517 ns; data 6.803 ns in 31 stages; largest place14244/X (sg13g2_buf_1) 1.106
   0.1.3 func slow_1p08V_125C_setup
   slack +0.469  group clk  bank[6].store/sram/memory -> bank[6].store/read_data[7]$_DFF_P_ (D)
       clock at launch 1.622, at capture 1.663 ns; data 7.044 ns in 3 stages; largest bank[6].store/sram/memory/A_DOUT[7] (RM_IHPSG13_1P_512x32_c2_bm_bist) 6.784
   0.1.4 func fast_1p32V_m40C_hold
   slack +0.031  group clk  bank[0].store/write_data_stage[10]$_DFF_P_ -> bank[0].store/sram/memory (A_DIN[10])
       clock at launch 0.696, at capture 0.711 ns; data 0.384 ns in 8 stages; largest bank[0].store/write_data_stage[10]$_DFF_P_/Q (sg13g2_sdfrbpq_1) 0.138
   0.1.3 func fast_1p32V_m40C_hold
   slack +0.050  group clk  bank[0].store/write_data_stage[10]$_DFF_P_ -> bank[0].store/sram/memory (A_DIN[10])
       clock at launch 0.712, at capture 0.703 ns; data 0.390 ns in 8 stages; largest bank[0].store/write_data_stage[10]$_DFF_P_/Q (sg13g2_sdfrbpq_1) 0.141

The worst setup path with 0.1.4 has its capture clock 0.289 ns before its
launch clock (derated), within the 0.30 ns of G3. Hold in shift at fast is
the same path and slack as in func, with both revisions.

SRAM read budget (``scripts/sram_read_budget.tcl``, slow, 0.1.4):

.. code-block:: text

   SRAM                           Slack Access  Launch Capture   CRPR Unsh L Unsh C  Last shared cell (arrival)
   bank[0].store/sram/memory     +0.738  6.780   1.595   1.601  0.094  0.771  0.871  clock_nw (0.824)
   bank[1].store/sram/memory     +0.723  6.746   1.583   1.544  0.094  0.759  0.814  clock_nw (0.824)
   bank[2].store/sram/memory     +0.520  6.742   1.597   1.582  0.094  0.773  0.852  clock_nw (0.824)
   bank[3].store/sram/memory     +0.590  6.747   1.703   1.534  0.094  0.879  0.804  clock_nw (0.824)
   bank[4].store/sram/memory     +0.696  6.777   1.645   1.611  0.098  0.772  0.837  clock_se (0.873)
   bank[5].store/sram/memory     +0.707  6.762   1.654   1.606  0.098  0.781  0.832  clock_se (0.873)
   bank[6].store/sram/memory     +0.450  6.785   1.633   1.640  0.098  0.760  0.866  clock_se (0.873)
   bank[7].store/sram/memory     +0.677  6.806   1.652   1.632  0.098  0.780  0.857  clock_se (0.873)
   beamsum/sram/memory           +1.423  5.446   1.616   1.574  0.087  0.859  0.904  clock_sw (0.757)

With 0.1.3 the read slacks are +0.469 (bank 6) to +1.442 ns (beamsum).

Power (sign-off power check, ``scripts/power_breakdown.py``): 99.93 mW with
0.1.4 and 98.91 mW with 0.1.3, against the goal of 109.0 mW. By group with
0.1.4, release 2.0 / release_2p1 / release_2p1c: clock 41.70 / 20.89 /
20.86, sequential 34.82 / 34.63 / 34.63, combinational 11.50 / 11.14 /
11.13, macro 33.31 / 33.30 / 33.30, leakage 0.02 / 0.02 / 0.02 mW. With
0.1.3: clock 20.51, sequential 34.58, combinational 10.52, macro 33.30,
leakage 0.02 mW. By unit, release 2.0 against release_2p1c: the clock tree
41.64 to 20.80 mW, the hold buffers 0.44 to 0.05 mW (745 cells); every
other unit is within 0.01 mW of release_2p1's (section 9).

.. code-block:: text

   Power by unit, 0p1p4 (mW)
     Unit                                     Cells    SRAM   Flops   Gates   Logic   Total
     clock tree                                1492    0.00    0.00    0.00   20.80   20.80
     profile unit                              7944    0.00    5.54    0.00    0.06    5.59
     bank 6                                     462    3.85    0.63    0.00    0.04    4.52
     bank 2                                     423    3.87    0.63    0.00    0.01    4.51
     bank 5                                     469    3.85    0.60    0.00    0.04    4.49
     bank 3                                     428    3.88    0.59    0.00    0.02    4.48
     bank 4                                     464    3.82    0.63    0.00    0.04    4.48
     bank 7                                     464    3.81    0.60    0.00    0.04    4.45
     bank 0                                     422    3.84    0.60    0.00    0.02    4.45
     bank 1                                     435    3.84    0.59    0.00    0.03    4.45
     lane 0                                    4240    0.00    2.23    0.01    1.29    3.52
     lane 5                                    4236    0.00    2.18    0.01    1.33    3.51
     lane 7                                    4214    0.00    2.19    0.01    1.31    3.51
     lane 2                                    4234    0.00    2.16    0.01    1.32    3.49
     lane 6                                    4216    0.00    2.16    0.01    1.26    3.42
     lane 4                                    4218    0.00    2.15    0.01    1.27    3.42
     lane 1                                    4234    0.00    2.15    0.01    1.25    3.41
     lane 3                                    4218    0.00    2.17    0.01    1.24    3.41
     beamsum store                              295    2.56    0.36    0.00    0.05    2.96
