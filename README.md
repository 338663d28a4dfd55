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

The picture shows the routed design (run route_final_base): banks 0 to 3 in
the west leg, banks 4 to 7 in the south leg, the beamsum SRAM on the south edge
below the inside corner, and the notch to the northeast left to the transmit
pulser controller.

## Status

The block is **not signed off**. The RTL, model and testbench pass, and the
design is placed, scan-stitched, clock-tree built, routed with no overflow, no
router violation and no antenna violation, filled and streamed to GDS at full
size on the L floorplan (run route_final_base). The scripted ECO stage on the
routed database then repaired hold and most slew and capacitance misses (run
eco_rename_repair). The first whole sign-off run, on the database before the
ECO stage, passed LVS, routing, antennas, grid, macros and placement and
listed the misses in runs/signoff_full1.rst. A second whole run on the ECO
database was started. Each figure below names the run that made it;
`runs/runs.csv` gives the commit or state of every run.

The targets and the measured results are given in the following table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, OCV, uncertainty | 8.695 ns, slack >= 0 | -0.039 ns (1 endpoint) at sign-off before the ECO stage; +0.309 ns in the flow after it | signoff_full1, eco_rename_repair |
| Placed setup WNS before RTL freeze | >= -0.43 ns | 0 (worst slack +1.25 ns) | place_density_050 |
| Hold, every corner | >= 0 | -0.283 ns at sign-off before the ECO stage; +0.035 ns in the flow after it | signoff_full1, eco_rename_repair |
| Iteration cycles at MACS_PER_LANE = 4 | <= 10,500 | 10,236 (`FIGURE iteration_cycles`) | signoff function3 |
| Bench runs on the RTL | 12 of 12 | 12 of 12 pass, 26 s of simulation | signoff survivors |
| Coverage of lines and branches | >= 90% | 99.4% and 98.8% | signoff function3 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | signoff survivors |
| Standard cells | planned 31,000, ceiling 62,000 | 53,889 at synthesis, 58,700 placed | synth_m4, place_density_050 |
| Utilization of the L core | 54% at the start | 54.2% after scan replacement, 55.3% placed | place_density_050 |
| Cell list in the netlist | no withdrawn cell | 0 withdrawn in 53,889 instances of `1_synth.v` | synth_m4 |
| Hold buffers | < 8% of cell area | 2.5% (3,775 buffers) after the tree's repair | cts_grt_repair |
| Scan chains | 16, 15 on clk balanced | 15 of 511 to 512 flops on clk, 140 on pclk | place_scan |
| Routing | no overflow, no violation | 0 overflow, 0 router violations, 0 antenna violations | route_final_base |
| Standard cells after routing | | 65,925 (1,118,460 um2) | route_final_base |
| LVS | clean | 11 of 11 items pass | signoff_full1 |
| Slew, capacitance, fanout | Liberty limits | 113 / 69 / 1 pins over before the ECO stage; 40 / 45 / 2 in the flow after it | signoff_full1, eco_rename_repair |
| DRC, IR drop | clean, 3% | not finished (the DRC of signoff_full1 was stopped for the second run) | |

The run names refer to `runs/runs.csv` and the records beside it. signoff
function3 is `signoff run signoff/aberration_corrector.toml --only
lock,design,bench,coverage,mutants` on the RTL and bench of commit daa42d6,
and signoff survivors is `--only bench,mutants` on the bench of commit
863b0a6, which adds the tests for the survivors.

## Closed and open

Closed:

- Interface and specification (`doc/interface.rst`, `doc/specification.rst`),
  integration notes and the design review table.
- Bit-exact reference model and generated vectors (`model/`, `tests/cases/`).
- Full RTL at `MACS_PER_LANE` = 4 and the self-checking testbench, passing in
  sign-off's bench, coverage and mutant checks.
- Constraints for the `func` and `shift` modes and the flow SDC, passing
  `signoff run --early` (sdc, constrained, exceptions).
- Cell-list filter and netlist check, with `sg13g2_mux4_1` withdrawn.
- Flow through placement on the polygon L die, scripted macro and pin
  placement, own power grid, scan replacement and stitching, clock tree and
  global routing.

Open:

- The remaining slew, capacitance and fanout misses, the clock pin slew at
  one register, DRC and IR drop, and the netlist checks on the renamed
  netlist, all to be judged by the second whole sign-off run; the own scripts
  on the final netlist and database; the RTL freeze and the outline derived
  from it.
- The outline is 2,842.56 x 1,421.28 um (core), larger than the planned
  2,570 x 1,285 um, because the cells take 1.5 times the planned area. The notch
  grows with it and must be agreed with the chip.
- The power grid has no Metal5 straps over the core: the grid generator
  refuses Metal5 parallel to the Metal1 rails (PDN-0179), so Metal5 runs only
  over the macros and the core is fed from TopMetal1 through stacked vias.
- Three mutants survive the bar, each with a reason in place of a test: the
  reset of the profile unit's mean counter (always loaded before it is read),
  a term of the configuration request that only saves one `pclk` cycle inside
  the stated 20-cycle window, and the beamsum broadcast load enable stuck on
  (it matters for power and four-state start-up only).
- Gate-level simulation, equivalence, crossings and every layout check have not
  run yet.

## Tools

The project needs the `signoff` command installed on the machine; it is the
sign-off, and only its SIGNOFF PASS counts as signed off. The flow also needs
OpenROAD-flow-scripts with the IHP SG13G2 platform (`$FLOW_HOME`), the IHP
SG13G2 kit (`$PDK_ROOT`), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog 13, KLayout and Python 3.

## Use

| Command | What it does |
|---|---|
| `make ci` (or `make test`) | Landing checks: model self-test, cell-list checks, four-state and scan-shift scripts with their bad inputs, sign-off's bench, coverage and mutants, the flow through global placement with its checks and `signoff run --early`, and the floorplan check on a bad database |
| `make kit` | Filtered run-time copies of the kit's views under `build/kit/` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make eco`, `make views` | Flow stages, each from the previous stage's saved database; `views` writes the hand-off views to `build/views/` |
| `make image` | Picture of the placed design |

`.ci/run` installs what it needs and calls `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top-level testbench |
| `model/` | Reference model and the vector generator |
| `tests/` | Vectors and bad inputs that the project writes (`tests/cases/`), own check benches |
| `constraints/` | SDC by mode and for the flow |
| `flow/` | ORFS settings, hooks and the withdrawn-cell table |
| `scripts/` | Cell-list, floorplan, clock, hold-share, scan and CI scripts |
| `signoff/` | Sign-off configuration and the specification's limits |
| `doc/` | Interface, specification, integration notes, design review |
| `runs/` | Table of runs and a record of each run that decided something |
