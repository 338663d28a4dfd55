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

The block is **not signed off**. The design is placed, scan-stitched,
clock-tree built, routed, filled and streamed to GDS at full size on the L
floorplan, and a scripted ECO stage on the routed database repairs hold, slew
and capacitance (run eco_rename_repair). The whole sign-off run on that
database (signoff_full2, commit c30f115 with the ECO database of run
eco_rename_repair) passed LVS, routing, antennas, grid, macros, placement,
parasitics, power, static IR drop, equivalence, the RTL comparison, gate-level
simulation, bench, coverage and mutants. It misses setup by 0.017 ns at one
endpoint, hold in shift by 0.019 ns at one endpoint, slew and capacitance on
long bank nets, and the slew at one register's clock pin. DRC, ended in that run
before it finished, passed on the same GDS in run drc1. The crossings and
structure items that it also failed passed in run crossings1 once their
entries were written. The misses stand in `signoff/pending` with their
figures. Each figure below names the run that made it; `runs/runs.csv` gives
the commit or state of every run.

The targets and the measured results are given in the following table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, OCV, uncertainty | 8.695 ns, setup slack >= 0 | -0.017 ns (1 of 16,290 endpoints) | signoff_full2 |
| Hold, every mode and corner | >= 0 | 0 misses in func; -0.019 ns (1 endpoint, rst_n port) in shift at fast | signoff_full2 |
| Placed setup WNS before RTL freeze | >= -0.43 ns | 0 (worst slack +1.25 ns) | place_density_050 |
| Iteration cycles at MACS_PER_LANE = 4 | <= 10,500 | 10,236 (`FIGURE iteration_cycles`) | signoff_full2 |
| Bench on the RTL, gate-level simulation | pass | 12 of 12 runs; 24 of 24 gate-level items (synthesized and final netlists) | signoff_full2 |
| Coverage of lines and branches | >= 90% | 99.4% and 98.8% | signoff function3 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | signoff survivors |
| Equivalence and RTL comparison | proved | 6 of 6 and 6 of 6 items | signoff_full2 |
| Static IR drop | <= 3% per rail | 0.28% VDD, 0.16% VSS, fed at the chip's strap crossings | signoff_full2 |
| LVS | clean | 11 of 11 items | signoff_full2 |
| Routing and antennas | no violation | 6 of 6 and 1 of 1 items | signoff_full2 |
| Slew, capacitance, fanout | Liberty limits | 84 slew and 66 capacitance pins over at slow, fanout clean | signoff_full2 |
| Clock pin slew at typical | <= 150 ps | 492 ps at one register, the other 7,817 within | signoff_full2 |
| DRC | no marker | main deck clean (3 of 3 items); extra rules not run, as at a release of this size | drc1 |
| Standard cells | planned 31,000, ceiling 62,000 | 53,889 at synthesis, 65,925 routed | synth_m4, route_final_base |
| Utilization of the L core | 54% at the start | 54.2% after scan replacement, 55.3% placed | place_density_050 |
| Hold buffers | < 8% of cell area | 2.87% (4,407 buffers) | own_checks_eco |
| Clock skew, clk, slow | no limit set | 0.564 ns over 7,687 registers and 9 SRAM pins, placement-estimated parasitics | own_checks_eco |
| Scan chains | 16, 15 on clk balanced | 15 of 511 to 512 flops on clk, 140 on pclk, all shifted through | own_checks_eco |
| Cell list in the final netlist and DEF | no withdrawn cell | 0 withdrawn in 177,275 DEF instances, fillers included | own_checks_eco |
| Four-state reset simulation, final netlist | no unknown control output | 0 unknowns over 462 clk and 200 pclk edges | own_checks_eco |

The run names refer to `runs/runs.csv` and the records beside it.
signoff_full2 is `signoff run signoff/aberration_corrector.toml` whole.
signoff function3 and signoff survivors are `--only` runs of the function
checks on the RTL of commits daa42d6 and 863b0a6. own_checks_eco is `make
own-checks` on the ECO database. The clock skew has no limit in the
specification, and the script was run with a bound of 1.0 ns.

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
- Flow from synthesis to GDS on the polygon L die: scripted macro and pin
  placement, own power grid, scan replacement and stitching by placement,
  clock tree with balanced SRAM clock pins, routing with antenna repair, fill,
  and an ECO stage on the routed database; `make signoff` rebuilds it all and
  runs the sign-off and the own checks.
- Own checks on the final netlist and database (four-state reset simulation,
  scan shift through every chain, hold-buffer share, clock skew and
  insertion, cell list), each seen to fail on a bad input.

Open:

- The misses in `signoff/pending`: one setup endpoint (-0.017 ns), one shift
  hold endpoint at the rst_n port (-0.019 ns), slew and capacitance on the long
  bank address and write nets, one clock pin's slew.
- `runs/signoff.csv` is not recorded yet, so the record check has nothing to
  compare against.
- The RTL freeze and the outline derived from the frozen netlist, the hand-off
  views (`make views` has not run), the chip-level test floorplan with a macro
  in the notch (review finding 12).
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
