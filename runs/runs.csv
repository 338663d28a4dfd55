run,date,state,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,std-cell area um2,note
synth_m4,2026-12-22,6d5cae6 (RTL of 494f2ad),synthesis,,,,,,859759,"53,889 cells with the 9 macros, ABC buffers removed; MACS_PER_LANE 4"
place_outline_plan,2026-12-22,422f5ad (core 2570 x 1285),floorplan,,,,,,,"66% utilization of the planned L core after scan replacement; outline enlarged"
place_density_065,2026-12-22,422f5ad (PLACE_DENSITY 0.65),detailed placement,1.17,0.00,,,,,"slow corner, ideal clocks; courtyards half empty"
place_density_050,2026-12-22,422f5ad,detailed placement,1.25,0.00,-0.545,0,,987574,"slow corner, ideal clocks; fast-corner hold -0.234 ns; 55.3% of the L core; global-route trial with no overflow"
place_scan_tree_rsz,2026-12-22,working tree (scan stitched; enable tree by repair_design),placement resize,-2.22,-6025.95,,,,,"scan enable built from buf_1 by repair_design; 7,113 enable pins miss setup; run stopped in detailed placement"
place_scan,2026-12-22,working tree (scan enable tree in scan_stitch.tcl),detailed placement,0.65,0.00,,,,1007140,"16 chains (15 x 511-512 on clk, 140 on pclk); slow corner, ideal clocks"
cts_grt_repair,2026-12-22,working tree (CTS_BUF_DISTANCE 100; cluster 8 / 60 um),global route repair,0.097,0.00,0.033,0,,1117527,"values after the tree's repair; 3,775 hold buffers (2.5%); clk skew 0.56 ns slow; hold repair after global route at 15 s an endpoint, run stopped"
route_fill_first,2026-12-22,working tree (fill placed before detailed route),detailed route,-0.20,-1.36,,0,0,,"values at global route without its repair; router converged to 0 violations in 20 min, then post-route antenna repair found 9 and could not place diodes between the fill cells (DPL-0036); database lost"
route_final_base,2026-12-23,be251ab,final (GDS),0.287,0.00,-0.288,0,0,1118460,"ORFS final report, routed parasitics; setup at slow, hold worst over corners (hold TNS -8.70 ns); 65,925 standard cells; 172 antenna diodes; no router or antenna violation; ECO stage to repair hold"
eco_extract_first,2026-12-23,working tree (extraction in the repair session),repair detailed route,0.287,0.00,-0.288,0,,,"28 repair and 632 hold buffers placed, 1,014 nets rerouted globally; detailed route stopped on non-orthogonal wires left by extraction (DRT-1010)"
signoff_full1,2026-12-23,be251ab (route_final_base),whole sign-off run,-0.039,,-0.283,0,0 (router),1118455,"lvs, routing, antenna, grid, macros, placement, sdc pass; slack, electrical, clocks, parasitics fail; netlist checks stopped on a cell named like a wire; drc still running at the time of the record"
eco_rename_repair,2026-12-23,b0142af,ECO detailed route and GDS,0.309,0.00,0.035,0,0 (router),,"1,170 cells renamed apart from their nets; 28 repair and 632 hold buffers; 5 antenna violations fixed with 23 diodes; 40 slew, 45 capacitance and 2 fanout pins still over in the flow view"
own_checks_eco,2026-12-23,2562a89 (ECO database of eco_rename_repair),own checks,,,,,,,"cell list 0 withdrawn of 177,275 DEF instances; hold buffers 2.87%; clk skew 0.564 ns slow, 0.500 fast (placement-estimated parasitics); four-state 0 unknowns; scan 16 chains, 7,818 of 7,818 flops"
signoff_full2,2026-12-23,c30f115 (ECO database of eco_rename_repair),whole sign-off run,-0.017,,-0.019 (shift),0,0 (router),,"pass: lvs, routing, antenna, grid, macros, placement, parasitics, power, ir (0.28% VDD, 0.16% VSS), equiv, rtl, gatesim, bench, coverage, mutants, sdc, constrained, exceptions; fail: slack (1 setup, 1 shift hold endpoint), electrical (84 slew, 66 capacitance pins), clocks (one pin 492 ps); structure and crossings failed for missing entries, passed in crossings1"
crossings1,2026-12-23,dd9ea6f,crossings and structure,,,,,,,"10 of 10 and 7 of 7 items with the crossing entries and the unread-input allowance"
drc1,2026-12-23,e9556ce (GDS of eco_rename_repair),drc,,,,,0,,"main deck of the kit, 3 of 3 items, 1,045 s; extra rules not run (LU.a, the one extra deck that finished in signoff_full2, found nothing)"
route_channel_first,2026-12-23,eae34f6 (bank 2/3 channel),global route,,,,0,,,"global route with no overflow; the route_repair.tcl hook found 46 slew, 2 capacitance violations and stopped in repair_design (EST-0104) after the stock antenna repair; detailed route stopped by hand"
grt_repair_trial,2026-12-23,working tree (variant exp; antenna repair after repair_design),global route repair,-0.002,-0.002,-0.158,0,,,"46 slew and 11 capacitance violations on global-route parasitics, 56 buffers in 57 nets, none left; fanout 9 are antenna diodes"
route_channel,2026-12-23,04a4066,final (GDS),0.590,0.00,-0.189,0,0,1124770,"ORFS final report; 173 hold endpoints (TNS -4.78 ns); 4 slew, 2 capacitance, 9 fanout (antenna diodes) pins; 66,809 standard cells; detailed route 34 min"
eco_channel,2026-12-23,798d859 (ECO stage on route_channel),ECO detailed route and GDS,0.581,0.00,0.036,0,0 (router),,"24 design-rule and 555 hold buffers, 5 long nets buffered at their drivers, 941 nets rerouted; flow view: slew 0, capacitance 0, fanout 1"
signoff_full3,2026-12-23,04a4066 (ECO database of eco_channel),whole sign-off run,0.354,,0.021,0,0,1129103,"26 checks pass, drc and lvs included; electrical fails on 2 capacitance pins (317.6 fF against 300, 65.9 fF against 64); slack, clocks and electrical also fail on pending rows that no longer fail; ir 0.17%; clock pin slew 98.7 ps; wrote runs/signoff.csv"
eco_scaled,2026-12-23,4c118f8 (ECO stage with corner-scaled parasitics on route_channel),ECO detailed route and GDS,0.570,0.00,0.033,0,0 (router),,"routed figures with the SPEF scaled 1.12 at slow and 0.88 at fast: setup 0.352 ns, hold -0.180 ns, 8 slew, 4 capacitance pins; 29 design-rule and 632 hold buffers, 7 long nets buffered at their drivers, 1,082 nets rerouted, 8 diodes; repaired figures with nominal extraction"
signoff_full4,2026-12-23,4c118f8 (ECO database of eco_scaled),whole sign-off run,0.359,,0.033,0,0,1129780,"SIGNOFF PASS: 29 checks pass, drc and lvs included; clock pin slew 98.7 ps; clk skew 0.526 ns; ir 0.17% VDD, 0.14% VSS; 107.7 mW; 67,485 placed cells; wrote runs/signoff.csv; 26 min"
own_checks_scaled,2026-12-23,4c118f8 (ECO database of eco_scaled),own checks,,,,,,,"cell list 0 withdrawn of 176,950 DEF instances; hold buffers 3.41% (5,277); clk skew 0.528 ns slow, 0.247 fast (routed parasitics); four-state 0 unknowns; scan 16 chains, 7,818 of 7,818 flops"
views_scaled,2026-12-23,4c118f8 (ECO database of eco_scaled),hand-off views,0.638,,0.035,,,,"make views: slow, typ and fast Liberty and SPEF, LEF cut to the L with OVERLAP, netlist, SDC; worst slacks of the view sessions (flow extraction, func); make notch-test passed with its three bad inputs rejected"
ci_trial_channel,2026-12-23,1349381,CI on a clean clone,,,,,,,".ci/run with an empty HOME: 9 of 9 passed in 14 min 9 s (model, cell list, four-state and scan shift with bad inputs, flow through global placement with check_placed, signoff --early and check_floorplan, floorplan check on a bad database, function checks)"
signoff_release1,2026-12-23,5a3478d (ECO database of eco_scaled),whole sign-off run with --release,0.359,,0.033,0,0,1129780,"SIGNOFF PASS with the release bars: 30 checks pass, record included (figures within 2% of runs/signoff.csv); not applicable: frozen, rebuilt, levels, faults"
flat_size1,2026-12-23,b7816d6 (SYNTH_HIERARCHICAL=0 on the command line),detailed placement (scratch),-0.05,-0.05,,,,967280,"make flat-size: flat synthesis of the frozen RTL on the frozen outline; 50,560 cells and 917,967 um2 at the floorplan against 54,629 and 956,069 with unit boundaries (-4.0%); 7,519 flip-flops; 53.0% utilization after scan replacement, 54.6% placed; repeated twice with equal figures"
mutants_survivors,2026-12-23,1549d8d (RTL of 494f2ad),"bench, coverage and mutants",,,,,,,"signoff --only bench,coverage,mutants -j 3: bench 16 of 16, lines 99.4%, branches 99.0%, mutants 29 of 30 all and 19 of 20 control; test=reset_core catches the late configuration transfer start (in_ready at clk edge 6, expected 4); survivors 19 and 103 change no port; iteration_cycles 10236; 27.7 s of RTL simulation"
views_corners,2026-12-23,9fcbe14 (ECO database of eco_scaled),hand-off views,0.359,,0.033,,,,"make write-views, notch-test and views-sdc-test on a copy of the signed-off database: SPEF per corner with capacitance x1.12 slow and x0.88 fast, func and shift Liberty at slow, typ and fast, models without port drivers, SDC per mode with fixed reference pins; every mode and corner equals signoff_full4 to 0.1 ps; SDC test passed (fast port path 17.5 ps under the views session, typ exact) with three bad inputs rejected; kit Liberty revision 0.1.4 gives hold -0.015 ns at fast"
signoff_clean1,2026-12-23,b7816d6 (build/ empty),make signoff from a clean checkout,0.359,,0.033,0,0,1129780,"SIGNOFF PASS, 29 checks; every stage rebuilt to GDS with the ECO in 2 h 13 min; own checks pass (54.2%/55.9% utilization, cell list 0 withdrawn of 176,950, hold buffers 3.41%, skew 0.528/0.247 ns, four-state 0 unknowns, scan 16 chains); every figure equals signoff_full4, DEF and netlist byte-equal"
release_v1,2026-12-23,20e0f9b (stages of signoff_clean1 reused),make signoff at the release commit,0.359,,0.033,0,0,1129780,"SIGNOFF PASS, 29 checks; own checks pass with the figures of signoff_clean1; control mutants 19 of 20; views written, notch test and views SDC test pass; 38 min"
ci_trial_release,2026-12-23,5f82772,CI on a clean clone,,,,,,,".ci/run with an empty HOME: 9 of 9 passed (model, cell list, four-state and scan shift with bad inputs, flow through global placement with its checks and signoff --early, floorplan check on a bad database, function checks)"
release_v1_bars,2026-12-23,20e0f9b (database of release_v1),whole sign-off run with --release,0.359,,0.033,0,0,1129780,"SIGNOFF PASS aberration_corrector: 30 passed; not applicable: frozen, rebuilt, levels, faults; record check compared every main figure with runs/signoff.csv; 23 min"
ci_trial_1p1,2026-12-23,1fdf911,CI on a clean clone,,,,,,,".ci/run with an empty HOME: 9 of 9 passed in 11 min; coverage 3 of 3 with the two random-start bench runs passing on the new RTL (BENCH PASS), mutants 2 of 2"
assertion_oldrtl,2026-12-23,1fdf911 (rtl/peak_interpolator.sv and rtl/beam_reformer.sv of 49d6825),sign-off coverage check,,,,,,,"signoff --only coverage -j 4: FAIL, run test=reset_core +verilator+rand+reset+2 +verilator+seed+3 fails on slot_not_missed at 4 ns, and test=reset_both +seed=1 ... +verilator+seed+5 on reload_after_move at 4 ns"
assertion_synth,2026-12-23,772b0d5 and the RTL of 49d6825,synthesis,,,,,,,"make synth of both RTL versions: 1_2_yosys.v and 1_synth.v equal with the checkout folder replaced (SHA-256 19b645551b8a59ba...), and equal without source attributes (8e596ae29492dbf2...)"
release_rebuild,2026-12-23,772b0d5 (build/ empty),release ECO,0.359,,0.033,0,0,1129780,"make eco from an empty build folder at 8 threads in 47 min; every sign-off figure of the release configuration equals runs/signoff.csv (run signoff_1p1)"
stage_hashes,2026-12-23,1fdf911 (second clone on the build folder of release_rebuild),make stale,,,,,,,"all stages to the release ECO current in a checkout in another folder; one comment line in constraints/crossings.tcl makes synth to eco stale and make -n synth prints the synthesis; a changed copy of the sign-off's sdc.tcl (SIGNOFF_SDC) makes synth to eco stale, an equal copy in another folder none"
before_0p1p4,2026-12-23,1fdf911 (release database),ECO configuration on the release database,0.0147,,-0.0146,,,1129780,"signoff --only timing -D database=eco, Liberty 0.1.4: FAIL slack, hold -0.014589 ns at fast (44 endpoints, scan-data pins) and -0.002606 ns at slow (1 endpoint); setup +0.014669 ns; electrical 19 of 19, clocks and sdc pass"
before_0p1p3,2026-12-23,1fdf911 (release database),ECO configuration on the release database,0.359,,0.033,,,1129780,"signoff --only timing -D database=eco -D revision=0p1p3: PARTIAL, 8 of 8 checks pass; setup +0.35874 ns, hold +0.033198 ns"
libeco_1p1,2026-12-23,1fdf911,library ECO,0.0156,,0.0134,,0,1131801,"make lib-eco, 6 corners (0.1.4 and 0.1.3), 8 threads, 29 min: round 1 added 266 hold buffers (hold at fast 0.1.4 -0.012 ns after extraction), round 2 added 8 (+0.0134 ns); 0 resized, 0 start cells moved; 532 and 16 nets rerouted; 6 antenna diodes; DRC 0"
signoff_1p1,2026-12-23,1fdf911 (configuration database variable and record-rows check of e132358),make signoff,0.0156,,0.0134,0,0,1131801,"three sign-offs, each SIGNOFF PASS: release 29 checks (figures equal runs/signoff.csv), ECO 0.1.4 and 0.1.3 30 checks each with frozen (274 added, 0 removed/resized/moved, 702 nets rerouted) and goals; own checks pass on both databases (hold buffers 3.58%, skew 0.525/0.249 ns); views SDC test FAIL at func fast 0.1.4 (typ SDC 25.7 ps apart); views and tests rerun with the SDC of each corner at e132358's views.tcl: every mode and corner equal, notch test PASS, record-rows PASS"
ci_trial_1p1b,2026-12-23,e132358,CI on a clean clone,,,,,,,".ci/run with an empty HOME: 9 of 9 passed in 11.5 min"
release_1p1,2026-12-23,e132358 (clean clone; build/ empty),make signoff from a clean checkout,0.0156,,0.0134,0,0,1131801,"127 min at 8 flow threads, exit 0: SIGNOFF PASS release (29 checks), ECO 0.1.4 (30), ECO 0.1.3 (30); notch test, views SDC test of both revisions and record-rows pass; every sign-off figure equals signoff_1p1 but the RTL simulation time; release and ECO DEF and netlist byte-equal to those of signoff_1p1"
release_1p1_bars,2026-12-23,e132358 (second clone; build folder of signoff_1p1),whole sign-off runs with --release,0.0156,,0.0134,0,0,1131801,"signoff run -j 2 --release on each configuration, side by side, 56 min: SIGNOFF PASS release 30 checks, ECO 0.1.4 31, ECO 0.1.3 31; record 16 of 16 each"
fn1,2026-12-24,54e898f (RTL and design.json before the commit),sign-off function checks on the RTL,,,,,,,"signoff --only lock,design,bench,coverage,mutants at +period_ns=8.0: bench 16 of 16, FIGURE iteration_cycles 10236, lines 99.8% branches 99.5%, mutants 29 of 30 and 19 of 20"
grade_before,2026-12-24,54e898f constraints and kit with the RTL of e132358,placement and tree at 8.000 ns,0.14,0,,,,,"placed worst +0.14 ns: lane[4] half_capture to mac[0] product[15], 3.47 ns before the multiplier; after the tree and repair the clk group read +0.09 ns (bank[5] read) and the pclk group -0.29 ns (scan_en to pclk SCE under the flow's one-period bound)"
grade_125,2026-12-24,54e898f RTL (flow.sdc of the earlier bound),placement at 8.000 ns,0.22,0,,,,,"select registers copied into each MAC: worst placed path interpolator lane[2] to remainder[26] +0.22 ns; worst MAC product path +1.07 ns (bank[5] read_data[25] to lane[5] mac[0] product[13]), 0.93 ns gained"
grade_div,2026-12-24,54e898f with a divider change (not kept),global route at 8.000 ns,-0.47,-22.51,,,,,"remainder stored doubled: placed +0.30 ns, global route -0.47 ns at bank[2] read to lane[2] mac[1] product[13]; dropped, since the unchanged divider met setup after routing"
signoff_2p0a,2026-12-24,54e898f (clean clone; build/ empty),make signoff from a clean checkout,0.0675,,0.0343,0,0,1148771,"8 flow threads: global route -0.46 ns, routed +0.18 ns, ECO +0.278 / hold +0.041, library ECO closed without change; SIGNOFF FAIL in both revisions (28 passed, failed electrical): SRAM A_DIN slew 0.6184 and 0.6048 ns against 0.5952 at slow; 0.1.3 setup +0.2929 hold +0.0700; views, notch, views SDC and views slack tests pass; make exit 1"
libeco_2p0_trial,2026-12-24,b4b6b26 lib_eco.tcl on a copy of signoff_2p0a's ECO database,library ECO round 1,0.117,,0.032,,0,,"4 threads: the two SRAM input nets buffered at their drivers (2 sg13g2_buf_8, 4 nets rerouted), electrical 0 after extraction, no SRAM input above 0.57 ns, closed in one round; run from a copy of the script, after a first trial of the slew part alone had closed too and then stopped with a Tcl error because the script was edited while it ran"
ci_trial_2p0,2026-12-24,7d90eee (clean clone),CI on a clean clone,,,,,,,".ci/run with an empty HOME: 10 of 10 passed in about 15 min; the trial of b4b6b26 before it failed the function sign-off, which started before the kit's Liberty copies existed"
pins_1p1,2026-12-24,7d90eee scripts; e132358 built to the floorplan,pin comparison,,,,,,,"make pin-compare: 319 pins (392 shapes) of release_2p0's final database equal to release 1.1's in name, layer, edge and coordinates; outlines equal; pin-compare-bad rejects two planted faults and a missing database"
release_2p0,2026-12-24,b4b6b26 (clean clone; build/ empty),make signoff from a clean checkout,0.0675,,0.0343,0,0,1148818,"108 min at 8 flow threads, exit 0: SIGNOFF PASS 0.1.4 and 0.1.3 (29 checks each; 0.1.3 setup +0.3287 hold +0.0700); library ECO buffered 2 SRAM input nets, worst SRAM input slew 0.5405 ns; notch, views SDC and views slack tests pass in both revisions; record-rows passed; hold buffers 3.78%; clk skew 0.683/0.296 ns"
release_2p0_bars,2026-12-24,ccc57cb (second clone; build folder of release_2p0),whole sign-off runs with --release,0.0675,,0.0343,0,0,1148818,"signoff run -j 3 --release on each revision, side by side, 42 min: SIGNOFF PASS 0.1.4 and 0.1.3, 30 checks each; record 16 of 16 each"
breakdown_2p0,2026-12-24,b4b6b26 (release_2p0's database),power check repeated (--only power),,,,,,,"121.32 mW with 0.1.4 (clock 41.70, sequential 34.82, combinational 11.50, macro 33.31) and 120.06 mW with 0.1.3; by unit in runs/clock_tree_2p1.rst; clock report: 2,052 tree cells on 28 levels, 235,010 um of clock wire"
clock_trials_2p1,2026-12-24,frozen flow copies on release_2p0's placement,tree and global route,,,,,,,"trials e1 to e8 (runs/clock_tree_2p1.rst): stock settings derived (e1/e2) skew 0.40-0.46 ns, regional trunks (e3/e4) 1.20 then 0.48 ns, with balance steps (e6/e8) 0.42 ns at the tree and 0.44/0.22 ns at global route; latest 1.87 ns; estimated power 100-102 mW against 121.8"
g8_cov,2026-12-24,89aa4f4 working tree,coverage with the extra bench runs,,,,,,,"the six reset runs at 7.96 and 8.04 ns each end BENCH PASS (clk 7.960 / 8.040 ns applied); lines 99.8%, branches 99.5%"
drc_extra_2p0,2026-12-24,342b695 configuration on release_2p0's database,drc with extra rules,,,,,0,,"28 min: extra rules 0 markers; main deck's raw reports hold 603 M1.b and 6 NW.b1 markers where bank pairs touch, left out of the count as inside black boxes; fixed by the 1.92 um bank gap of 89aa4f4, not yet checked on a 2.1 database"
ci_trial_2p1,2026-12-24,89aa4f4 (clean clone; empty HOME),CI,,,,,,,".ci/run: 10 of 10 in 14 min (bench 16 of 16, coverage, mutants with the six extra reset runs)"
release_2p1a,2026-12-24,89aa4f4 (clean clone; build/ empty),make signoff stopped in the library ECO,-0.400 (global route),,-0.230 (global route),0,,,"55 min, exit 2: DPL-0033 in flow/lib_eco.tcl (two resized start cells held in place overlapped neighbours); fixed in 418adf3, not rerun. At the tree: clk skew 0.283/0.159 ns, latest 1.875 ns; at global route 0.315/0.195 ns, latest 1.939 ns, estimated power 102.4 mW; 680 hold buffers at the tree (4,942 in release 2.0)"
libeco_2p1a_confirm,2026-12-24,418adf3 on a copy of release_2p1a's build folder,library ECO round 1 (stopped by hand after its routing),-3.116 (start),,-0.081 (start),,,,"100 new and 5 resized cells legalised with no failure (DPL-0033 fixed); start figures showed the scan enable path to the clock gates at -3.1 ns (fanout buffers of sg13g2_buf_1 from the ECO) and 1,000+ STA-1652 warnings on clock nets named like their buffers; both fixed in 3dfb2c6 and ffb033a"
ci_trial_2p1b,2026-12-24,0c6c9d2 (clean clone; empty HOME),CI,,,,,,,".ci/run: 11 of 11 in 1,054 s (drc_markers_bad added)"
release_2p1b,2026-12-24,b26c09d (clean clone; build/ empty) restarted from the tree at ffb033a/3dfb2c6/caaf8b4/0c6c9d2 and from global route at 8c28e95,make signoff stopped in the library ECO,-0.932 (library ECO start; flow constraints),,+0.087 (library ECO start),0,0 (detailed route),,"Placement passed check_floorplan with the 28.08 um keep-out. Stops: clock root buffers with 32 loads (fanout split added), ECO extraction refused on the clk stub under the trunk rule (rule taken off the stub), library ECO open on scan_en to the gates' SCE (-0.93 ns, a gating check the flow cannot repair; bound at two periods in 0df2cb9). ECO: routed setup -0.498, hold -0.247; repaired -0.537 (SCE), hold +0.039. Next worst clk endpoint +0.061 ns"
ci_trial_2p1c,2026-12-24,e12362f (clean clone; empty HOME; new machine of 15 cores),CI,,,,,,,".ci/run: passed in 1,236 s"
libeco_2p1_trials,2026-12-24,5027d89's change on copies of release_2p1's build folder (7 threads each),library ECO rounds 1 and 2,+0.186 (slow),,+0.034 (fast after round 2),,0 (detailed route),,"Variant with the non-default rule taken off every net: DRT-0206 on clock_se_net again (58 guides). Variant with the 97 rule nets' wires destroyed and routed again: round 1 clean (hold -0.013 ns at fast), round 2 met the ECO's targets"
release_2p1,2026-12-24,e12362f (clean clone; build/ empty) restarted from the library ECO at 5027d89 and at 5828333,make signoff: both sign-offs SIGNOFF PASS,+0.1852 (0.1.4) / +0.4682 (0.1.3),0,+0.0337 (0.1.4) / +0.0528 (0.1.3),0,0,1062770,"Stops: DRT-0206 on a trunk net in the library ECO (rule nets routed again, 5027d89); sign-off 0.1.4 failed a flop output at 300.5 fF against 300 (ECO counts from 95% of the limit, 5828333). Power 99.96 / 98.95 mW (goal 109.0); clk skew 0.453 ns slow (target 0.35, open as clock_tree), 0.199 ns fast, latest 1.952 ns; tree 1,456 buffers and 11 gates on 12 levels, 199,047 um; hold buffers 844 (0.58%); views of both revisions and their tests pass, 319 pins equal to release 1.1, make signoff exit 0 (1 h 40 min from the library ECO)"
drc_extra_2p1,2026-12-24,make drc-extra at 5027d89 on release_2p1's GDS of the first library ECO (own --out),extra DRC,,,,,0,,"56 min beside the sign-offs: 0 markers in 9 report databases (back, front, wells, extra0 to extra5); M1.b 0 and NW.b1 0"
ci_trial_2p1d,2026-12-25,d79e9b7 (clean clone; empty HOME),CI,,,,,,,".ci/run: passed in 1,383 s, beside the release bars and the extra DRC (later commits change documents and records only)"
release_2p1_bars,2026-12-25,7aaabc4 (clone holding the recorded rows) on release_2p1's build folder,signoff --release with 0.1.4 and 0.1.3 (-j 3 each),+0.1852 (0.1.4) / +0.4682 (0.1.3),,+0.0337 / +0.0528,,0,1062770,"SIGNOFF PASS aberration_corrector-0p1p4 and -0p1p3: 30 passed each; not applicable: frozen, rebuilt, levels, faults; 4,202 s and 3,874 s beside the extra DRC and a CI trial"
drc_extra_2p1b,2026-12-25,make drc-extra at 5828333 on release_2p1's final GDS (own --out),extra DRC,,,,,0,,"63 min beside the release bars: 0 markers in 9 report databases; M1.b 0 and NW.b1 0"
skew_2p1_att1,2026-12-25,repeated gate balance without the 0.15 ns bound (c8db946's change before the bound) on release_2p1's placement (4 threads),tree and global route,-0.466 (global route),,,0,,,"Pass 2 moved the reformer's original gate up two levels (+0.25 to -0.048 ns against its launching registers); lanes 1 to 3 swapped a level for a buffer in every pass. clk at global route: slow 1.479-1.803 ns (skew 0.324), fast 0.648-0.806 ns (0.158); release_2p1 read 1.479-1.950 (0.471) at the same stage"
skew_2p1_att1b,2026-12-25,c8db946 on release_2p1's placement (4 threads),tree and global route,-0.466 (global route),,-0.213 (global route),0,,,"FLW-0986 gate balance settled after 3 passes (pass 2 moved only the reformer's original gate, two levels). clk at global route: slow 1.479-1.803 ns (skew 0.324; reformer branch mean 1.671 against 1.929 on release_2p1's final database), fast 0.648-0.806 ns (0.158); latest pin in lane 4's gated branch, earliest bank 1's SRAM"
release_2p1c_fallback,2026-12-25,6ed529b (clean clone; build/ empty),stopped by hand in the tree stage,,,,,,,"make signoff of the flow of release_2p1 as a fallback release candidate; stopped after 42 min once skew_2p1_att1 met the skew at global route, to give its cores to release_2p1c"
ci_trial_2p1e,2026-12-25,c8db946 (clean clone; empty HOME),CI,,,,,,,".ci/run: 11 passed, 0 failed in 1,580 s, beside the tree and routing stages of release_2p1c"
drc_extra_2p1c,2026-12-25,make drc-extra at ac01298 (flow inputs of c8db946) on release_2p1c's final GDS (own --out),extra DRC,,,,,0,,"81 min beside the sign-offs and views: 0 markers in 9 report databases (back, front, wells, extra0 to extra5); M1.b 0 and NW.b1 0"
release_2p1c,2026-12-25,c8db946 (clean clone; build/ empty),make signoff: both sign-offs SIGNOFF PASS,+0.2950 (0.1.4) / +0.4692 (0.1.3),0,+0.0310 (0.1.4) / +0.0500 (0.1.3),0,0,1062039,"Every stage once, no stop; exit 0 after 4 h 27 min (2 h 52 min to the end of the library ECO) beside trials, CI, extra DRC and release bars. clk skew 0.295 ns slow (target 0.35), 0.139 ns fast (0.20), latest 1.791 ns (2.60); power 99.93 / 98.91 mW (goal 109.0); tree 1,455 buffers and 11 gates on 11 levels, 198,996 um; hold buffers 745 (0.51%); views of both revisions and their three tests pass; 319 pins equal to release 1.1; clock report fails on both bad inputs"
ci_trial_2p1f,2026-12-25,8cc6f90 (clean clone; empty HOME),CI,,,,,,,".ci/run: 11 passed, 0 failed in 1,614 s, beside the release bars (signoff/pending empty; later commits change records and documents only)"
release_2p1c_bars,2026-12-25,8a542ff (clone holding the recorded rows) on release_2p1c's build folder,signoff --release with 0.1.4 and 0.1.3 (-j 3 each),+0.2950 (0.1.4) / +0.4692 (0.1.3),,+0.0310 / +0.0500,,0,1062039,"SIGNOFF PASS aberration_corrector-0p1p4 and -0p1p3: 30 passed each; not applicable: frozen, rebuilt, levels, faults; 4,449 s and 4,749 s beside the views and a CI trial"
release_2p1d,2026-12-25,c8db946 (clean clone; build/ empty),make signoff: both sign-offs SIGNOFF PASS,+0.2950 (0.1.4) / +0.4692 (0.1.3),0,+0.0310 (0.1.4) / +0.0500 (0.1.3),0,0,1062039,"Repeat of release_2p1c on an idle machine, 8 flow threads, every stage once, exit 0 after 2 h 43 min: the 14 recorded sign-off figures of each revision equal release_2p1c's rows; views of both revisions pass (VIEWS SLACK PASS, 12 sessions each; model hold at least +0.0306 / +0.0500 ns) with the same reference pins; sign-off wire capacitance 491.73 / 439.04 / 386.36 pF at slow / typ / fast; figures of the integration notes' sections 2.2 and 2.4"
ci_trial_28,2026-12-25,ced9e5e (clean clone; empty HOME),CI,,,,,,,".ci/run: 11 passed, 0 failed in 1,224 s on an idle machine (commits after 06e910d change documents and records only)"
antenna_before,2026-12-26,f0e8f51 (clean clone; build/ seeded through the clock tree of the same inputs),make lib-eco; strict antenna check of its GDS,,,,0,,,"Release 2.1's flow rebuilt to the library ECO (8 flow threads; routed setup +0.242 ns before the ECOs, 11 nets buffered in two rounds as in release_2p1c); make antenna-strict at 9241071 on its GDS, 1,152 s on 4 threads: ANTENNA FAIL, 8 gates over 200 at Metal3 and above, 2 over 220 (221.579, bank 0 A_ADDR[6], net bank[0].store/sram/net11862), 6 standing at 203.6 to 213.5 (banks 0 and 2)"
release_2p2a,2026-12-26,5f67648 (clean clone; build/ seeded through the clock tree of the same inputs),library ECO round 3 (stopped),+0.1325 (0.1.4 flow),,+0.0297 (0.1.4 flow),0,0,,"Diodes: 1,402 SRAM inputs and 288 SRAM loads before global routing, 24 + 3 after the route repair, 85 + 3 in the routed ECO, 22-25 a library ECO round; detailed route converged to 0 violations; strict antenna check of base/6_final.gds 0 markers (1,247 s, 4 threads). Library ECO met setup and hold in round 2 but could not close: ten drivers at the fanout limit of 8 had an SRAM diode as ninth load (OpenSTA count 10, sign-off leaves diodes aside); stopped in round 3"
release_2p2b,2026-12-26,9241071 (release_2p2a's clone and build; stages through the routed ECO current by hash),make signoff: both sign-offs SIGNOFF PASS,+0.1325 (0.1.4) / +0.4598 (0.1.3),0,+0.0339 (0.1.4) / +0.0577 (0.1.3),0,0,1072735,"Library ECO closed in round 2; ANTENNA PASS 0 markers on the final GDS (1,188 s, 4 threads); clk skew 0.294 ns slow, 0.148 ns fast, latest 1.800 ns; power 100.00 / 98.98 mW; hold buffers 784 (0.54%); views of both revisions pass (model hold at least +0.0323 / +0.0577 ns); wire capacitance 498.70 / 445.27 / 391.83 pF; release bars not run"
ci_trial_31,2026-12-26,9241071 (clean clone; empty HOME),CI,,,,,,,".ci/run: 12 passed, 0 failed in 1,577 s beside the views and tests of release_2p2b (antenna_strict_bad added; later commits change records and documents only)"
