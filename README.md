# Aberration corrector

`aberration_corrector` is the beamsum-referenced aberration corrector of the
cardiac ultrasound receive path. It takes one focused RF segment of a receive
beam (128 samples from each of 64 channels) on a 128-bit stream, forms the
beamsum, cross-correlates every channel against it over plus and minus 16
samples, refines each peak by parabolic interpolation and updates a 64-entry
delay profile, for up to four iterations. The corrected profile and the
beamsum formed with it leave on a 64-bit stream, and an APB3 slave sets the
gain, threshold and iteration limit. The block is one flat level on IHP
SG13G2, restricted to the approved cell list, with a 115 MHz core clock, a
50 MHz APB clock, nine SRAM macros and an L-shaped outline.

![Routed layout](doc/images/routed.png)

The picture shows the routed design (run eco_scaled): banks 0 to 3 in the
west leg, with a routing channel between banks 2 and 3, banks 4 to 7 in the
south leg, the beamsum SRAM on the south edge below the inside corner, the
TopMetal1 straps with the chip's feed points, and the notch to the northeast
left to the transmit pulser controller.

## Status

The block is **signed off** as release 1.1 (section below): the database of
release 1.0 after a timing ECO for the kit's standard-cell Liberty revision
0.1.4, signed off with revision 0.1.4 and with revision 0.1.3, so that one
database serves a chip on either. `make signoff` rebuilt the release 1.0
database from an empty build folder, ran the library ECO, the own checks of
both databases and three sign-offs: the release configuration on the release
database and the ECO configuration in both revisions on the ECO database,
each SIGNOFF PASS, then the views of both revisions and their tests (run
release_1p1, from a clean checkout of the release commit e132358; the same
figures as the earlier run signoff_1p1), and each configuration passed with
`--release` (run release_1p1_bars). The README's figures come from the runs
of commit e132358 and the runs before it that they name. The RTL is frozen at commit 494f2ad; the only RTL change since,
in simulation-only assertion code, leaves the synthesized netlist unchanged.
The figures below come from the runs that they name, and `runs/runs.csv`
gives the commit of each run.

The first table gives the targets and results of the release 1.0 database,
timed with Liberty 0.1.3; the rebuilt database of run signoff_1p1 gives the
same sign-off figures to the digits that `runs/signoff.csv` records.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock 8.695 ns, setup at every corner and mode | slack >= 0 | +0.359 ns worst (51,522 timed endpoints) | signoff_clean1 |
| Hold, every mode and corner | slack >= 0 | +0.033 ns worst (fast corner) | signoff_clean1 |
| Placed setup WNS before RTL freeze | >= -0.43 ns | 0 (worst slack +1.25 ns) | place_density_050 |
| Iteration cycles at MACS_PER_LANE = 4 | <= 10,500 | 10,236 (`FIGURE iteration_cycles`) | signoff_clean1 |
| Bench on the RTL, gate-level simulation | pass | 16 of 16 bench items; 24 of 24 gate-level items | signoff_clean1 |
| Coverage of lines and branches | >= 90% | 99.4% and 99.0% | signoff_clean1 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | release_v1 |
| Equivalence and RTL comparison | proved | 6 of 6 and 6 of 6 items | signoff_clean1 |
| Slew, capacitance, fanout | Liberty limits | none over (19 of 19 items) | signoff_clean1 |
| Clock pin slew at typical | <= 150 ps | 98.7 ps worst | signoff_clean1 |
| Static IR drop | <= 3% per rail | 0.17% VDD, 0.14% VSS, fed at the chip's strap crossings | signoff_clean1 |
| DRC, LVS, routing, antennas | clean | 3 of 3, 11 of 11, 6 of 6, 1 of 1 items | signoff_clean1 |
| Standard cells | planned 31,000, ceiling 62,000 | 53,880 at synthesis, 67,485 placed in the final layout | signoff_clean1 |
| Die area of the frozen outline | <= 4,100,000 um2 | 4,099,600 um2 (2,854.08 x 1,436.40 um) | signoff_clean1 |
| Utilization of the L core | 54% at the start | 54.2% after scan replacement, 55.9% placed | signoff_clean1 |
| Hold buffers | < 8% of cell area | 3.41% (5,277 buffers) | signoff_clean1 |
| Clock skew and insertion, clk | no limit set | skew 0.528 ns slow, 0.247 ns fast; insertion 2.66 to 3.18 ns slow, over 7,687 registers and 9 SRAM clock pins | signoff_clean1 |
| Scan chains | 16, 15 on clk balanced | 15 of 511 to 512 flops on clk, 140 on pclk, all shifted through | signoff_clean1 |
| Cell list in the final netlist and DEF | no withdrawn cell | 0 withdrawn in 176,950 DEF instances, fillers included | signoff_clean1 |
| Four-state reset simulation, final netlist | no unknown control output | 0 unknowns over 462 clk and 200 pclk edges | signoff_clean1 |
| Power, workload at typical | none set | 107.7 mW | signoff_clean1 |

The second table gives the targets of the library ECO and its results with
each Liberty revision, on the ECO database (run signoff_1p1; before and after
figures in `runs/lib_eco.rst`).

| Target | Limit | Liberty 0.1.4 | Liberty 0.1.3 | Run |
|---|---|---|---|---|
| Setup, every mode and corner | slack >= 0 | +0.0156 ns (was +0.0147) | +0.3600 ns (was +0.3587) | signoff_1p1 |
| Hold, every mode and corner | slack >= +0.010 ns (ECO target) | +0.0134 ns at fast (was -0.0146, 44 endpoints) | +0.0639 ns at fast (was +0.0332) | signoff_1p1 |
| `[[goal]]` hold and setup slack | as above | pass | pass | signoff_1p1 |
| Changes against the release database | hold buffers and resizing only | 274 `sg13g2_buf_1` added, 0 removed, 0 resized, 0 moved, 702 nets rerouted; logic, pins, pin order, outline, placement and clock tree unchanged | same database | signoff_1p1 |
| Hold buffers | < 8% of cell area | 3.58% (5,551 buffers) | same | signoff_1p1 |
| Cell list | no withdrawn cell, no delay cell | 0 withdrawn in 177,147 DEF instances | same | signoff_1p1 |
| Scan shift and four-state checks, ECO netlist | pass | 16 chains, 7,818 of 7,818 flops; 0 unknowns | same | signoff_1p1 |
| Slew, capacitance, fanout | Liberty limits | 19 of 19 items | 19 of 19 items | signoff_1p1 |
| Clock pin slew at typical | <= 150 ps | 101.4 ps | within limit (check passed) | signoff_1p1 |
| Clock skew and insertion, clk, each corner's SPEF | no limit set | skew 0.525 ns slow, 0.249 ns fast; insertion 2.707 to 3.232 ns slow | skew 0.525 ns slow, 0.249 ns fast | signoff_1p1 |
| DRC, LVS, routing, antennas, IR drop | clean, <= 3% | pass; 0.17% VDD | pass | signoff_1p1 |
| Power, workload at typical | none set | 108.8 mW | 107.7 mW | signoff_1p1 |
| Hand-off SDC in plain OpenSTA | within 1 ps of the views sessions | every mode and corner equal | every mode and corner equal | signoff_1p1 |

The run names refer to `runs/runs.csv` and the records beside it.
signoff_clean1 is `make signoff` from an empty build folder: every stage, the
ECO, the own checks (whose bounds are the specification's) and `signoff run
signoff/aberration_corrector.toml -j 12 --record`, which wrote
`runs/signoff.csv` equal to the committed file. Its record,
`runs/signoff_clean1.rst`, compares it with signoff_full4 and places the
worst setup and hold paths in the floorplan. The clock skew has no limit in
the specification, and the script was run with a bound of 1.0 ns. This is one
flat level, so no flat timing across a hierarchy applies.

## Release 1.0

Release 1.0 is commit 20e0f9b; this section and the records of its runs
were added in the commits after it, which change documents only. Releases are named by their commit; no statement here rests on a
tag. It contains the RTL frozen
at commit 494f2ad, the flow, constraints and sign-off configuration that
built and judged it, and the hand-off views that `make signoff` writes to
`build/views/` (the integration notes list every file with its corner and
mode). At that commit `make signoff` reused the stages of run signoff_clean1,
whose inputs had not changed, and ran the own checks, the sign-off, the views,
the notch test and the SDC test again (run release_v1). `signoff run
signoff/aberration_corrector.toml --release` then passed with the release
bars (run release_v1_bars):

```
SIGNOFF PASS aberration_corrector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
SIGNOFF PASS aberration_corrector: 30 passed; not applicable: frozen, rebuilt, levels, faults
```

Since signoff_clean1 the release adds the corner-scaled SPEF and Liberty of
each corner and mode, the stand-alone SDC of each mode and its test (run
views_corners), a bench check that catches the configuration-request mutant
(run mutants_survivors), and the flat-synthesis comparison of the size
section (run flat_size1). What stays open is listed below.

## Release 1.1

Release 1.1 is commit e132358. It keeps the RTL, flow and scripts of release
1.0, so that `make` rebuilds the release database unchanged, and adds:

- The library ECO (`make lib-eco`, `flow/lib_eco.tcl`): from the release
  database, in its own result folder (flow variant `libeco`), with filtered
  run-time copies of the kit's 0.1.4 Liberty at slow, typ and fast (`make
  kit-0p1p4`, the same cell-list script and withdrawn-cell table) and the
  flow's 0.1.3 copies, six corners at once, each with the corner-scaled
  extraction. It adds hold buffers only (resizing was allowed and not
  needed), with the start cells locked, reroutes the changed nets and
  extracts, in rounds until the extraction meets the targets: two rounds
  (run signoff_1p1; record `runs/lib_eco.rst`).
- The sign-off configuration of the ECO, `signoff/aberration_corrector_eco.toml`,
  with the locked limits, corner files of either revision
  (`signoff/corners_0p1p4.toml`, `signoff/corners_0p1p3.toml`; `-D
  revision=0p1p3` swaps them), a `[frozen]` table from the release database
  that keeps logic, pins, pin order, outline, placement and clock tree, and
  `[[goal]]` entries for setup (>= 0) and hold (>= +0.010 ns).
- Views of the ECO database for both revisions (`build/views/lib_0p1p4/`,
  `build/views/lib_0p1p3/`), with an SDC for each mode and corner.
- Fixes of the review of release 1.0: stage hashes over every sourced
  constraint file and the sign-off's `sdc.tcl` by content, with paths
  relative to the checkout (record `runs/stage_hashes.rst`); releases named
  by commit; RTL assertions held off until the first core reset, with two
  bench runs from a random initial state in the sign-off's coverage and
  mutant checks, and the synthesized netlist unchanged (record
  `runs/assertion_reset.rst`); the own clock report with each corner's
  scaled SPEF.

At that commit, `make signoff` in a clean clone with build/ linked to an
empty folder passed in 127 min (run release_1p1), and `signoff run ...
--release` passed on each configuration (run release_1p1_bars, on the build
folder of run signoff_1p1, whose release and ECO databases are equal byte for
byte to those of release_1p1; record `runs/release_1p1.rst`):

```
SIGNOFF PASS aberration_corrector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
SIGNOFF PASS aberration_corrector_eco-0p1p4: 30 passed; not applicable: rebuilt, levels, faults, record
SIGNOFF PASS aberration_corrector_eco-0p1p3: 30 passed; not applicable: rebuilt, levels, faults, record
PASS notch test; PASS views SDC test (0.1.4 and 0.1.3); record-rows passed
SIGNOFF PASS aberration_corrector: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS aberration_corrector_eco-0p1p4: 31 passed; not applicable: rebuilt, levels, faults
SIGNOFF PASS aberration_corrector_eco-0p1p3: 31 passed; not applicable: rebuilt, levels, faults
```

Every sign-off figure of release_1p1 equals that of signoff_1p1, the RTL
simulation time aside. Before it, `make signoff` (run signoff_1p1, in the
build folder of run release_rebuild, which started empty) ended with:

```
SIGNOFF PASS aberration_corrector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
SIGNOFF PASS aberration_corrector_eco-0p1p4: 30 passed; not applicable: rebuilt, levels, faults, record
SIGNOFF PASS aberration_corrector_eco-0p1p3: 30 passed; not applicable: rebuilt, levels, faults, record
PASS notch test
PASS views SDC test   (0.1.4 and 0.1.3)
record-rows: rows of aberration_corrector aberration_corrector_eco-0p1p4 aberration_corrector_eco-0p1p3 in runs/signoff.csv
```

In that run the views SDC test first failed at func fast with Liberty 0.1.4
(plain OpenSTA +3.1584 ns against the views session's +3.1841 ns, with the
one SDC of the mode tied to the typ registers); the views now give an SDC for
each corner, and the views and their tests were run again on the same
database, with every mode and corner equal.

## Closed and open

Closed:

- Interface and specification (`doc/interface.rst`, `doc/specification.rst`),
  integration notes and the design review table, findings 1 to 12 and the
  second review's cases.
- Bit-exact reference model and generated vectors (`model/`, `tests/cases/`).
- Full RTL at `MACS_PER_LANE` = 4, frozen at commit 494f2ad, and the
  self-checking testbench, with coverage and mutants in CI.
- Cost of the synthesis setting: the flow's synthesis with the unit
  boundaries flattened gives 4.0% less standard-cell area at the floorplan and
  misses setup by 0.05 ns at placement (run flat_size1, `make flat-size`), so
  the frozen outline keeps its size and no area is listed to recover.
- Constraints for the `func` and `shift` modes and the flow SDC.
- Cell-list filter and netlist check, with `sg13g2_mux4_1` withdrawn.
- Flow from synthesis to GDS on the polygon L die: scripted macro and pin
  placement with a routing channel through the bank 2/3 row, own power grid,
  scan replacement and stitching by placement, clock tree with balanced SRAM
  clock pins, design-rule repair on the global routes, routing with antenna
  repair, fill, and an ECO stage on the routed database. `make signoff`
  rebuilds it all from a clean checkout and runs the own checks and the
  sign-off.
- Own checks on the final netlist and database (four-state reset simulation,
  scan shift through every chain, hold-buffer share, clock skew and
  insertion, cell list), each seen to fail on a bad input.
- Hand-off views (`make views`): SPEF at slow, typical and fast with each
  corner's capacitance, Liberty models of the `func` and `shift` modes at
  each corner from that corner's SPEF, an L-shaped LEF with OVERLAP
  rectangles, the netlist and an SDC for each mode that reads without the
  sign-off's procedures. The views sessions give the sign-off's worst slack
  in every mode and corner (run views_corners). `make notch-test` reads the
  LEF into a test floorplan with a macro in the notch and rejects three bad
  inputs, and `make views-sdc-test` reads each SDC in plain OpenSTA and
  rejects three bad inputs. `make signoff` writes the views and runs both
  tests after the sign-off, on the same database.
- Release 1.1: the library ECO for Liberty 0.1.4, signed off with 0.1.4 and
  0.1.3 on one database, hold +0.0134 ns and +0.0639 ns (run signoff_1p1);
  views of both revisions with an SDC for each mode and corner.
- Stage hashes cover every file that a stage reads, the sourced constraint
  files and the sign-off's `sdc.tcl` (by content) included, by paths relative
  to the checkout; `make stale` lists the stages to rerun (run
  stage_hashes).
- RTL assertions count from the first core reset; two bench runs from a
  random initial state run in the sign-off's coverage and mutant checks, and
  fail on the release 1.0 RTL (run assertion_oldrtl).

Open:

- The outline is 2,842.56 x 1,421.28 um (core), larger than the planned
  2,570 x 1,285 um, because the cells take 1.5 times the planned area. The
  notch grows with it and must be agreed with the chip.
- The power grid has no Metal5 straps over the core: the grid generator
  refuses Metal5 parallel to the Metal1 rails (PDN-0179), so Metal5 runs only
  over the macros and the core is fed from TopMetal1 through stacked vias.
- Hold closes with +0.0134 ns at the fast corner with Liberty 0.1.4, above
  the ECO's target of +0.010 ns by 3.4 ps, and +0.0639 ns with 0.1.3; the
  release 1.0 database keeps +0.033 ns with 0.1.3. Little is left for the
  chip's own clock variation at the block's pins. In the views' model session
  of func at fast with 0.1.4, whose clock port has no driver, a port path
  reads +0.0063 ns of hold.
- Two mutants of the sign-off's draw survive (run mutants_survivors), and
  neither can change a port, so no bench run can catch them. One drops the
  reset of the profile unit's mean counter. The counter is read only in the
  mean-removal state, the state that leads there loads it with zero, and a
  core reset returns the unit to idle, so its reset value is never read. The
  other holds the load enable of the beamsum broadcast's leg registers high.
  The legs then copy the capture register in every cycle instead of two
  cycles after each read, and since the macro output changes only at a read
  they differ only between a core reset and the first read after it. A lane's
  lag chain takes such values only ahead of a pass, where they meet channel
  operands of zero, and they have left the chain when the pass restarts its
  sums. Every port of the twelve bench runs was compared cycle by cycle with
  each mutant applied by hand, from two random start states, and none
  differed.
- The hand-off SDC comes in one file for each mode and corner, since no
  register lies near the mean clock arrival at all three corners; a chip
  that reads one SDC for every corner will not reproduce the block's port
  budgets (0.0257 ns less setup at fast with the typ file and Liberty 0.1.4,
  run signoff_1p1).
- The release 1.0 database's DEF and netlist were not compared byte for byte
  with release 1.0's own build, which is not kept; its sign-off figures
  equal those recorded for release 1.0.
- OpenROAD's `check_placement` does not compare two macros, so the notch test
  checks the dummy macro against the block's outline and shapes itself.
- The extra DRC rule decks of the kit were not run, and the global-route
  stage repairs design rules only; its hold repair is left to the ECO stage.
- CI runs the flow through global placement; the full flow, the library
  ECO and the three sign-offs run by `make signoff` (127 min on 8 flow
  threads, run release_1p1).
- `--release` ran on the build folder of signoff_1p1, not on that of
  release_1p1; the two folders' databases are equal byte for byte.
- The random-start bench runs use two fixed seeds and run only in the
  coverage and mutant checks; the sign-off's bench check runs from zeros.
- The layout picture is that of the release database (run eco_scaled); the
  ECO adds 274 hold buffers and changes no other cell.

## Testbench

`tb/aberration_corrector_tb.sv` drives and reads the ports only. It compares
every result packet and the STATUS and CYCLES registers with the reference
model's vectors in `tests/cases/`, and checks the handshakes, the register
map and the resets against the interface. Its runs, listed with their
plusargs in `design.json`, are given in the following table.

| Run | What it checks |
|---|---|
| `test=workload` | Four segments back to back at the reset settings, load overlapping output; prints `FIGURE iteration_cycles` |
| `test=stalls +seed=1` | Six segments with random input gaps and result stalls, settings changed between segments |
| `test=config` | Write clamps, refused writes, reads of unmapped and misaligned addresses, resets in scan mode, a write during processing and one 20 `pclk` cycles ahead of a reform |
| `test=reset_core` | `rst_n` at its minimum length in load, processing and output, and a write in the recovery window, whose transfer start must raise `in_ready` at exactly the fourth `clk` edge |
| `test=reset_apb` | `presetn` after even and odd numbers of writes, during processing, around transfers, and over three `clk` cycles after a write |
| `test=reset_both +seed=1` | Both resets from random states, each reset over configuration and status transfers with STATUS polled, `rst_n` released under a held `presetn` |
| `test=framing` | Early, late and missing `in_last`, and FRAME_ERRORS |
| `test=fractional` | Fractional planted delays at three settings, convergence after the second iteration |
| `test=edges` | Channels at +16, -16 and +15.5 samples |
| `test=signs` | One channel two and fourteen samples late against the others |
| `test=extremes` | Zero and full-scale inputs |
| `test=backpressure` | `out_ready` low for 3,000 cycles, the third segment held off until the first packet completes |

## Tools

The project needs the `signoff` command installed on the machine; it is the
sign-off, and only its SIGNOFF PASS counts as signed off. The flow also needs
OpenROAD-flow-scripts with the IHP SG13G2 platform (`$FLOW_HOME`), the IHP
SG13G2 kit (`$PDK_ROOT`), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog 13, KLayout, ImageMagick's `convert` (pictures only) and
Python 3.

## Use

| Command | What it does |
|---|---|
| `make ci` (or `make test`) | Landing checks: model self-test, cell-list checks, four-state and scan-shift scripts with their bad inputs, sign-off's bench, coverage and mutants, the flow through global placement with its checks and `signoff run --early`, and the floorplan check on a bad database |
| `make kit` | Filtered run-time copies of the kit's views under `build/kit/` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make eco`, `make views` | Flow stages, each from the previous stage's saved database; `views` writes the hand-off views of the ECO database to `build/views/lib_0p1p4/` and `lib_0p1p3/` |
| `make signoff` | Every stage and the release ECO, the library ECO, the feed points of the IR check, the own checks of both databases, three sign-offs side by side with `--record` (release configuration; ECO configuration with Liberty 0.1.4 and 0.1.3), the views of both revisions and their two tests, and the record-rows check; fails if any of them fails |
| `make kit-0p1p4`, `make lib-eco` | Filtered run-time copies of the kit's Liberty 0.1.4 under `build/kit_0p1p4/`; the library ECO of the release database (flow variant `libeco`) |
| `make stale` | Each stage, and whether its hashed inputs equal those of its last run |
| `make record-rows` | Fails unless `runs/signoff.csv` (or `RECORD_FILE`) holds rows of all three sign-off configurations |
| `make power-sources`, `make own-checks`, `make own-checks-eco` | Feed points in `signoff/power_sources.toml`; own checks on the release and on the ECO netlist and database |
| `make notch-test` | Hand-off LEF in a test floorplan with a macro in the notch, and three bad inputs |
| `make views-sdc-test` | Each hand-off SDC in plain OpenSTA on the views' netlist, SPEF and Liberty, against the views' slack, and three bad inputs |
| `make image`, `make image-routed`, `make doc-images` | Pictures of the placed and the routed design, and their reduced copies in `doc/images/` |

`.ci/run` installs what it needs and calls `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top-level testbench |
| `model/` | Reference model and the vector generator |
| `tests/` | Vectors and bad inputs that the project writes (`tests/cases/`), own check benches, the notch test |
| `constraints/` | SDC by mode and for the flow |
| `flow/` | ORFS settings, hooks and the withdrawn-cell table |
| `scripts/` | Cell-list, floorplan, clock, hold-share, scan and CI scripts |
| `signoff/` | Sign-off configuration and the specification's limits |
| `doc/` | Interface, specification, integration notes, design review |
| `runs/` | Table of runs and a record of each run that decided something |
