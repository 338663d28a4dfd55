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

The block is **signed off**. `make signoff`, run from a clean checkout at
commit b7816d6 with an empty build folder, rebuilt every stage to GDS, the ECO
stage included, passed every own check and ended in SIGNOFF PASS (run
signoff_clean1, 2 h 13 min on 8 threads). All 29 checks that apply passed, in
both modes (`func`, `shift`) and at every corner, DRC and LVS included, with
no pending item. Every figure of that run equals that of the earlier run
signoff_full4, and the final DEF and netlist are equal byte for byte, so the
flow repeats at its pinned thread count. Release 1.0 (section below) was then
signed off from the same build at its own commit. The RTL is frozen at commit
494f2ad. The figures below come from the runs that they name, and
`runs/runs.csv` gives the commit of each run.

The targets and the measured results are given in the following table.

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

Release 1.0 is commit 20e0f9b, tagged `v1.0`; this section and the records
of its runs were added in the commits after it, which change documents only. It contains the RTL frozen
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

Open:

- The outline is 2,842.56 x 1,421.28 um (core), larger than the planned
  2,570 x 1,285 um, because the cells take 1.5 times the planned area. The
  notch grows with it and must be agreed with the chip.
- The power grid has no Metal5 straps over the core: the grid generator
  refuses Metal5 parallel to the Metal1 rails (PDN-0179), so Metal5 runs only
  over the macros and the core is fed from TopMetal1 through stacked vias.
- Hold closes with +0.033 ns at the fast corner, which leaves little for the
  chip's own clock variation at the block's pins.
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
- The block is closed and modelled against revision 0.1.3 of the
  standard-cell Liberty, the flow platform's copy. With the kit's revision
  0.1.4 the hand-off SDC misses hold by 0.015 ns at fast on scan inputs
  (run views_corners), so the chip must time the block with 0.1.3.
- The hand-off SDC ties the port budgets to the registers nearest the mean
  clock arrival at typical. At fast a port path then reads 0.0175 ns less
  setup slack than the sign-off gives (run views_corners).
- OpenROAD's `check_placement` does not compare two macros, so the notch test
  checks the dummy macro against the block's outline and shapes itself.
- The extra DRC rule decks of the kit were not run, and the global-route
  stage repairs design rules only; its hold repair is left to the ECO stage.
- CI runs the flow through global placement; the full flow and the whole
  sign-off take 2 h 13 min on 8 threads (run signoff_clean1) and run by
  `make signoff`.
- The stage hashes of the Makefile cover the flow SDC but not the files that
  it sources (`constraints/func.sdc`, `common.tcl`, `crossings.tcl` and the
  sign-off's `sdc.tcl`), so a change there reruns no stage. They also list
  files by absolute path, so a checkout in another folder reruns every stage.
  Release 1.0 reused the stages of signoff_clean1 across one such change, a
  branch of `common.tcl` that only the views' model session takes.
- With a random initial state (`+verilator+rand+reset`), the RTL assertion
  `slot_not_missed` of the peak interpolator fires at 4 ns, before reset is
  applied. The sign-off's bench runs start from zeros and do not show it.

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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make eco`, `make views` | Flow stages, each from the previous stage's saved database; `views` writes the hand-off views to `build/views/` |
| `make signoff` | Every stage and the ECO, the feed points of the IR check, the own checks, the whole sign-off with `--record`, then the views and their two tests on the same database |
| `make power-sources`, `make own-checks` | Feed points in `signoff/power_sources.toml`; own checks on the final netlist and database |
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
