# Aberration corrector

`aberration_corrector` is the beamsum-referenced aberration corrector of the
cardiac ultrasound receive path. It takes one focused RF segment of a receive
beam (128 samples from each of 64 channels) on a 128-bit stream, forms the
beamsum, cross-correlates every channel against it over plus and minus 16
samples, refines each peak by parabolic interpolation and updates a 64-entry
delay profile, for up to four iterations. The corrected profile and the
beamsum formed with it leave on a 64-bit stream, and an APB3 slave sets the
gain, threshold and iteration limit. The block is one flat level on IHP
SG13G2, restricted to the approved cell list, with a 125 MHz core clock (the
speed grade of release 2.0), a 50 MHz APB clock, nine SRAM macros and an
L-shaped outline.

![Routed layout](doc/images/routed.png)

The picture shows the routed database of run release_2p2b: banks 0 to 3 in
the west leg, with a routing channel between banks 2 and 3, banks 4 to 7 in
the south leg, the beamsum SRAM on the south edge below the inside corner,
the TopMetal1 straps with the chip's feed points, and the notch to the
northeast left to the transmit pulser controller. The clock distribution is
drawn in `doc/images/clock_tree.png`.

## Status

**Main's flow (commit 9241071) is signed off with both Liberty revisions,
and its final GDS passes the strict antenna check. No release-bar run has
given a verdict on it, so release 2.1 (c8db946) stays the last release.** Release
2.1's GDS breaks the antenna limit on nets into the SRAMs, which the
sign-off's `antenna` check does not see: 221.6 against 200 at Metal3 on the
gates behind bank 0's `A_ADDR[6]` (run antenna_before). Main's flow puts an
antenna diode beside every SRAM input and beside every gate that an SRAM
output drives (section "Antenna diodes at the SRAMs").

Run release_2p2b is `make signoff` of 9241071 (8 flow threads). Its clone and
build folder are those of run release_2p2a, `make signoff` of 5f67648, which
began from the results through the clock tree of the same inputs and was
stopped in the library ECO; the stage hashes left every stage up to the
routed ECO current, so release_2p2b began at the library ECO. It ended with:

```
SIGNOFF PASS aberration_corrector-0p1p4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
SIGNOFF PASS aberration_corrector-0p1p3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
ANTENNA PASS 0 markers, 0 stand (ratio 200 to 220)
```

The views of both revisions and their three tests passed (`VIEWS SLACK
PASS: 12 sessions` for each revision, model sessions' hold at least
+0.0323 ns with 0.1.4 and +0.0577 ns with 0.1.3), `make pin-compare` found
all 319 pins equal to release 1.1's, the clock report failed as it must on
its two bad inputs, and the strict antenna check failed as it must on its
two bad layouts.

`signoff/pending` is empty. The README's figures of 9241071 come from run
release_2p2b unless another run is named, and those of release 2.1 from run
release_2p1c at c8db946. `runs/runs.csv` gives each run's commit, and the
record `runs/antenna_2p2.rst` gives the antenna runs.

The targets and the results of 9241071 with each standard-cell Liberty
revision are given in the following table. Both columns judge the same
database.

| Target | Limit | Liberty 0.1.4 | Liberty 0.1.3 |
|---|---|---|---|
| Core clock period (`[[goal]]` period_ns) | <= 8.000 ns | 8.000 ns, `clk` in func at every corner | same |
| Setup, every mode and corner | slack >= 0 | +0.1325 ns at slow (51,862 timed endpoints) | +0.4598 ns at slow |
| Hold, every mode and corner | slack >= +0.010 ns | +0.0339 ns at fast, func and shift | +0.0577 ns at fast |
| Power, workload at typical (`[[goal]]` power_mw) | <= 109.0 mW | 100.00 mW | 98.98 mW |
| `clk` skew at slow, every register and SRAM clock pin (own clock report) | <= 0.35 ns | 0.294 ns | 0.295 ns |
| `clk` skew at fast | <= 0.20 ns | 0.148 ns | 0.148 ns |
| `clk` latest arrival at slow | <= 2.60 ns | 1.800 ns | 1.801 ns |
| SRAM clock pin against its earliest read capture register | not later, each corner | every SRAM ahead: 0.035 to 0.171 ns at slow, 0.009 to 0.070 ns at fast | same order |
| Worst setup path, launch clock late against capture (G3) | <= 0.30 ns | 0.255 ns (1.777 against 1.522 ns, derated arrivals) | same path, 0.203 ns |
| Iteration cycles at MACS_PER_LANE = 4 | <= 10,500 | 10,236 | same |
| Bench on the RTL, gate-level simulation | pass | 16 of 16 bench items; gate-level runs pass | same |
| Coverage of lines and branches | >= 90% | 99.8% and 99.5% | same |
| Mutants caught, all and control | >= 85%, >= 70% | 96.7% and 95.0% | same |
| Equivalence, RTL comparison, crossings, structure | pass | pass | pass |
| Slew, capacitance, fanout | Liberty limits | none over | none over |
| Clock pin slew at typical | <= 150 ps | 84.9 ps | 84.4 ps |
| Static IR drop | <= 3% per rail | 0.142% (1.70 mV) | 0.140% |
| DRC, LVS, routing, antennas (sign-off) | clean | pass (0 DRC violations) | pass |
| Antenna ratio with the SRAMs' metal and gates (`make antenna-strict`) | <= 200, up to 220 listed | 0 markers | same GDS |
| Extra DRC rules; M1.b and NW.b1 at the bank gaps | 0 markers | not run on this GDS; 0 on release 2.1's (run drc_extra_2p1c) | same GDS |
| Die area of the outline of release 1.1 | <= 4,100,000 um2 | 4,099,600 um2 (2,854.08 x 1,436.40 um) | same |
| Outline, pins and pin order against release 1.1 | unchanged | 319 pins equal in name, layer, edge and coordinates (`make pin-compare`) | same database |
| Standard cells | planned 31,000, ceiling 62,000 | 54,403 at synthesis, 63,044 placed | same |
| Hold buffers | < 8% of cell area | 0.54% (784 buffers) | same database |
| Views: notch test, SDC in plain OpenSTA, slack of every views session | pass; within 1 ps; setup >= 0, hold >= +0.010 ns | pass; every mode and corner within 1 ps; 12 sessions, model sessions' hold at least +0.0323 ns | pass; within 1 ps; at least +0.0577 ns |
| Cell list in the final netlist and DEF | no withdrawn cell | 0 withdrawn | same |
| Scan chains, four-state reset simulation | pass | 16 chains, 7,866 flops shifted; 0 failures | same |

Release 2.0 against release 2.1, Liberty 0.1.4 unless stated, is given in the
following table (release 2.0: runs release_2p0 and breakdown_2p0; the first
2.1 database: run release_2p1; release 2.1: run release_2p1c).

| Figure | Release 2.0 | First 2.1 database | Release 2.1 |
|---|---|---|---|
| Power at typ, Liberty 0.1.4 / 0.1.3 | 121.32 / 120.06 mW | 99.96 / 98.95 mW | 99.93 / 98.91 mW |
| clock group | 41.70 mW | 20.89 mW | 20.86 mW |
| sequential group | 34.82 mW | 34.63 mW | 34.63 mW |
| combinational group | 11.50 mW | 11.14 mW | 11.13 mW |
| macro group (SRAMs) | 33.31 mW | 33.30 mW | 33.30 mW |
| leakage | 0.02 mW | 0.02 mW | 0.02 mW |
| clock tree cells by unit sum, hold buffers | 41.64 mW, 0.44 mW | 20.83 mW, 0.05 mW | 20.80 mW, 0.05 mW |
| `clk` skew, slow / fast (own report) | 0.683 / 0.296 ns | 0.453 / 0.199 ns | 0.295 / 0.139 ns |
| `clk` insertion, slow | 2.844 to 3.527 ns (mean 3.154) | 1.499 to 1.952 ns (mean 1.710) | 1.496 to 1.791 ns (mean 1.689) |
| `clk` insertion, typ | 1.825 to 2.252 ns (mean 2.014) | 0.956 to 1.253 ns (mean 1.094) | 0.955 to 1.152 ns (mean 1.081) |
| `clk` insertion, fast | 1.261 to 1.558 ns (mean 1.395) | 0.658 to 0.857 ns (mean 0.751) | 0.661 to 0.799 ns (mean 0.741) |
| `pclk` insertion, slow / typ / fast | 0.515-0.530 / 0.323-0.339 / 0.214-0.230 ns | 0.556-0.576 / 0.351-0.370 / 0.229-0.249 ns | 0.558-0.576 / 0.356-0.370 / 0.236-0.249 ns |
| `clk` tree | 2,052 cells (1,816 `sg13g2_buf_16`), 28 levels, 85,302 um2, 235,010 um of wire | 1,456 buffers and 11 gates, 12 levels, 36,444 um2, 199,047 um | 1,455 buffers (457 `sg13g2_buf_16`, 93 `_8`, 905 `_4`) and 11 gates, 11 levels, 36,399 um2, 198,996 um |
| Hold buffers | 5,947 (3.78% of cell area) | 844 (0.58%) | 745 (0.51%) |
| Standard-cell area | 1,148,820 um2 | 1,062,770 um2 | 1,062,039 um2 |
| Worst setup, 0.1.4 / 0.1.3 | +0.0675 / +0.3287 ns | +0.1852 / +0.4682 ns | +0.2950 / +0.4692 ns |
| Worst hold, 0.1.4 / 0.1.3 | +0.0343 / +0.0700 ns | +0.0337 / +0.0528 ns | +0.0310 / +0.0500 ns |

## Antenna diodes at the SRAMs

The SRAMs' abstracts give the wiring behind an input pin as up to 70 of the
antenna limit of 200, and the router may join a driver to an SRAM pin only
on a higher metal (Metal4 on the failing nets), so up to that layer the
pin's own wiring and the routed metal count with no diode. The sign-off's `antenna` check reads the abstracts and passes
such a net. `make antenna-strict` reads the final GDS with the macros'
metal and gates, by a run-time copy of the kit's antenna deck in which a
diode or driver counts only from the metal that joins it. Ratios up to 220
stand and are listed, and anything above fails.

`flow/macro_diodes.tcl` places an `sg13g2_antennanp` 32 um out from every
SRAM input pin, just outside the keep-out, and one beside every cell input
that an SRAM output drives: 1,402 and 288 before global routing. It runs
again after every repair that can put a buffer ahead of an SRAM pin (the
global-route repair, the routed ECO and each library ECO round), and adds a
diode wherever a pin has none of its net within reach. The library ECO now
counts fanout as the sign-off does, with antenna diodes aside, since a
diode took ten drivers at the limit of 8 one load over (run release_2p2a
stopped there). The before and after figures are given in the following
table.

| Figure | Release 2.1 database (run antenna_before) | 9241071 (run release_2p2b) |
|---|---|---|
| Strict antenna markers over 200, Metal3 | 8 gates in banks 0 and 2, worst 221.579 (bank 0 `A_ADDR[6]`) | 0 |
| Markers over 220 | 2 gates at 221.579 | 0 |
| Setup, 0.1.4 / 0.1.3 | +0.2950 / +0.4692 ns (release_2p1c) | +0.1325 / +0.4598 ns |
| Hold, 0.1.4 / 0.1.3 | +0.0310 / +0.0500 ns (release_2p1c) | +0.0339 / +0.0577 ns |
| Standard-cell area | 1,062,039 um2 (release_2p1c) | 1,072,735 um2 |
| Power at typ, 0.1.4 | 99.93 mW (release_2p1c) | 100.00 mW |

The worst setup path with 0.1.4 is of the same kind as in release 2.1, from
a bank's read capture register to a lane's MAC product register
(`bank[2].store/read_data[8]` to `lane[2].correlator/mac[0].unit/product[14]`),
with 7.053 ns of data in 33 stages against 6.803 ns before. The worst hold
path runs into the beamsum SRAM's `A_ADDR[4]`.

Open on the antenna work:

- No release-bar run (`--release`) has given a verdict on 9241071's
  database, and the extra DRC decks (`make drc-extra`) were not run on it.
- Run release_2p2b reused the stages through the routed ECO from run
  release_2p2a by their input hashes; no `make signoff` of 9241071 from an
  empty build folder was run.
- In the crowded rows by the beamsum SRAM's pins the locked legalisation of
  the routed database puts some diodes 57 to 70 um from their pin, beyond the
  55 um within which a later pass counts a pin as protected, so every
  library ECO round adds another diode to the same 22 pins (record
  `runs/antenna_2p2.rst`, section 2). The strict check passes the result.
- The block's own abstract carries no antenna values either; the
  integration notes (section 4) tell the chip to protect the block's pins
  in the same way.

## Release 2.1

Release 2.1 keeps the function, RTL, outline, pins and macro rows of release
2.0 and replaces its clock tree with a distribution designed for the L
(specification section 6.4, `flow/clock_tree.tcl`,
`flow/clock_balance.tcl`): a root buffer at the south `clk` pin, trunks of
`sg13g2_buf_16` to the centres of three regions (the corner block, the west
leg and the south leg), one tree per region, the reformer's clock gate cloned
for each region it spans, every gate at its registers' centroid, drivers
over 8 loads split, and balance steps for the regions, each gated branch
against the registers that launch into it (repeated until no gate changes),
and each SRAM against its earliest read capture register. The 13 trunk nets
carry a rule of double width and spacing on Metal4 and Metal5, which the
router takes. The bank pairs stand 1.92 um apart, and banks 6 and 7 keep
28.08 um on their west side, so that no pin lies within a macro's keep-out.

![clk tree of release 2.1](doc/images/clock_tree.png)

How 2.1 got there (record `runs/clock_tree_2p1.rst`):

1. Run release_2p1 (a clean clone of e12362f, restarted twice from the
   library ECO at 5027d89 and 5828333, which fixed a router stop on a trunk
   net, DRT-0206, and a capacitance miss that OpenSTA's count passed) built
   the first 2.1 database. It passed both sign-offs and the release bars but
   missed the `clk` skew at slow: 0.453 ns against 0.35 ns.
2. Its arrivals by branch showed one cause: the 841 registers behind the
   reformer's original gate stood 0.28 ns behind their region's ungated
   registers. The gate balance had judged that gate in one pass, before its
   two clones (which launch 369 of its 379 launching registers) moved up
   three levels each, so its reference was stale. Commit c8db946 repeats
   the gate balance until no pass changes a gate; a later pass takes up
   only a branch more than 0.15 ns off, wider than one buffer step. On
   release_2p1's placement the tree stage and global route (runs
   skew_2p1_att1 and skew_2p1_att1b) read 0.324 ns at slow and 0.158 ns at
   fast, against 0.471 ns at the same stage before. This was the first of
   the three attempts that a missed target gets; it met the target, so the
   other two were not made.
3. Run release_2p1c, `make signoff` of c8db946 in a clean clone, built the
   release with no stop. The routed database read +0.242 ns of setup before
   the ECOs; the library ECO met its targets in two rounds (11 nets buffered
   for slew or capacitance).

The worst setup path with 0.1.4 runs from `bank[2].store/read_data[13]` to
`lane[2].correlator/mac[3].unit/product[14]` (+0.295 ns at slow, clock
1.806 ns at launch and 1.517 ns at capture, derated: 0.289 ns against the
0.30 ns budget of G3), and with 0.1.3 from the bank 6 SRAM to its read
capture register (+0.469 ns, launch 1.622 ns, capture 1.663 ns). The worst
hold path in func and in shift at fast, after repair, runs from
`bank[0].store/write_data_stage[10]` to bank 0's SRAM data input
(+0.031 ns with 0.1.4, +0.050 ns with 0.1.3). The SRAM read budget
(specification section 5) has its shared point at the region drivers
(`clock_nw`, `clock_se`, `clock_sw`, 0.76 to 0.87 ns), 0.76 to 0.90 ns of
unshared clock path on each side, CRPR of 0.087 to 0.098 ns, and the worst
read slack +0.450 ns (bank 6, 0.1.4) / +0.469 ns (0.1.3). The sign-off's own
`clock_skew` figure reads 0.184 ns at slow by its own definition. Power by
unit, before and after, is in the clocking record, section 10.

Open for 2.1:

- The routed ECO (`flow/eco.tcl`) times the nets that its design repair adds
  with no parasitics (EST-0027). In run release_2p1 it mended the scan
  enable's fanout with `sg13g2_buf_1` chains that read -1.68 ns after
  routing, which the library ECO's sizing closed; in release_2p1c the
  routed ECO's result read +0.469 ns. The routed ECO was not changed.
- The cause of DRT-0206 inside the router was not found; the library ECO
  routes the rule nets again in every round, so their wires are not those
  of the routed ECO.
- The G3 budget is met with 0.011 ns to spare on the worst 0.1.4 path (bank
  2's read capture registers launch 0.289 ns after lane 2's gated MAC
  registers capture, derated).
- The RTL power changes measured from the breakdown of 2.0 were not taken:
  skipping a bank read of a word already at the macro output (about 15 mW)
  and a clock gate for each lane's peak tracker (about 3.5 mW). Power meets
  its goal without them.

## Release 2.0

Release 2.0 is commit b4b6b26, and it stays buildable from that commit: in a
clean clone of b4b6b26, with build/ linked to an empty folder, `make signoff`
rebuilds every stage, the own checks, both sign-offs and the views of both
revisions (108 min on 8 flow threads, run release_2p0); `signoff run
signoff/aberration_corrector.toml [-D revision=0p1p3] --release` in a clone
of ccc57cb on that build folder gives its release verdicts. Main's flow has
moved on to the 2.1 clock distribution, so main does not rebuild 2.0. It runs `clk` at 8.000 ns (125 MHz) in the
func mode at every corner, with the same uncertainties, derates, port budgets
in ns and names as release 1.1, and keeps its outline, notch, pins and macro
rows. Compared with release 1.1 it changes:

- The grade: `constraints/func.sdc` at 8.000 ns, the crossing bound at one
  period, the flow's bound on the scan enable's paths to `pclk` registers at
  two periods, design.json's target, and `+period_ns=8.0` in every bench run.
  The locked testbench is equal to the lock.
- The library: the flow's run-time views (`make kit`) carry the kit's Liberty
  0.1.4 from synthesis on, with the platform's 0.1.3 copies beside them; one
  sign-off configuration, `signoff/aberration_corrector.toml`, takes a corner
  file of either revision (`-D revision=0p1p3` swaps it) and has the goals
  period_ns <= 8.0, setup >= 0 and hold >= +0.010 ns.
- The RTL: the half and valid select registers of the lane's capture stage
  are copied into each MAC with the operand multiplexer. At placement this
  took the lane's product path from +0.14 ns to +1.07 ns (runs grade_before
  and grade_125; record `runs/grade_125.rst`). No latency changed, so the
  model's vectors are unchanged. The change was reviewed from the
  specification alone (design review, section 3).
- The clock script balances each gated branch against the ungated registers
  of its unit (one buffer, in lane 5).
- The library ECO now closes the routed database on both revisions and
  judges hold without port drivers, as the timing models are written, and
  buffers every net over a slew or capacitance limit and every SRAM input
  from 95% of its 0.60 ns limit. The first clean run (signoff_2p0a, commit
  54e898f) failed only there, on two SRAM data pins at slow (0.6184 and
  0.6048 ns against 0.5952); release_2p0 buffered both.
- The views check every session's slack (`make views-slack-test`), and `make
  pin-compare` holds the pins to release 1.1's.

`make signoff` in a clean clone of b4b6b26 (run release_2p0, 8 flow threads)
ended with:

```
SIGNOFF PASS aberration_corrector-0p1p4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
SIGNOFF PASS aberration_corrector-0p1p3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
PASS notch test
PASS views SDC test   (0.1.4 and 0.1.3, every mode and corner within 1 ps)
VIEWS SLACK PASS: 12 sessions, setup >= 0.000 ns, hold >= 0.010 ns   (0.1.4 and 0.1.3)
record-rows: rows of aberration_corrector-0p1p4 aberration_corrector-0p1p3 in runs/signoff.csv
```

and `signoff run signoff/aberration_corrector.toml [-D revision=0p1p3]
--release` on the same build folder, at the commit that holds the recorded
rows (run release_2p0_bars):

```
SIGNOFF PASS aberration_corrector-0p1p4: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS aberration_corrector-0p1p3: 30 passed; not applicable: frozen, rebuilt, levels, faults
```

The worst setup path with 0.1.4 runs from `bank[5].store/read_data[10]` to
`lane[5].correlator/mac[0].unit/product[13]` (+0.068 ns at slow, clock
3.448 ns at launch and 2.797 ns at capture), and with 0.1.3 from the bank 6
SRAM to its read capture register (+0.329 ns). The worst hold path is a scan
connection into `lane[6].correlator/mac[2].unit/valid_capture` (+0.034 ns at
fast) with 0.1.4, and into `lane[0].correlator/previous[15]` (+0.070 ns) with
0.1.3. At 115 MHz the same database would keep about 0.76 ns of setup with
0.1.4, by the period difference alone; that period was not timed.
Record `runs/release_2p0.rst` gives the runs, their lines and what was not
run.

## Release 1.1

Release 1.1 is commit e132358: the release 1.0 database after a timing ECO
for the kit's Liberty 0.1.4, at 115 MHz, signed off with revisions 0.1.4 and
0.1.3 (runs release_1p1 and release_1p1_bars; records `runs/lib_eco.rst` and
`runs/release_1p1.rst`). It stays buildable from its commit: in a clean clone
of e132358, with build/ linked to an empty folder, `make signoff` rebuilds
the release 1.0 database, the library ECO, the own checks, the three
sign-offs of that commit and the views of both revisions (127 min on 8 flow
threads, run release_1p1). Its verdicts were:

```
SIGNOFF PASS aberration_corrector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
SIGNOFF PASS aberration_corrector_eco-0p1p4: 30 passed; not applicable: rebuilt, levels, faults, record
SIGNOFF PASS aberration_corrector_eco-0p1p3: 30 passed; not applicable: rebuilt, levels, faults, record
SIGNOFF PASS aberration_corrector: 30 passed; not applicable: frozen, rebuilt, levels, faults
SIGNOFF PASS aberration_corrector_eco-0p1p4: 31 passed; not applicable: rebuilt, levels, faults
SIGNOFF PASS aberration_corrector_eco-0p1p3: 31 passed; not applicable: rebuilt, levels, faults
```

Release 1.1's setup slack with Liberty 0.1.4 was +0.0156 ns and its hold
slack +0.0134 ns (run signoff_1p1). Its rows stay in `runs/signoff.csv` under
the names `aberration_corrector`, `aberration_corrector_eco-0p1p4` and
`aberration_corrector_eco-0p1p3`.

## Release 1.0

Release 1.0 is commit 20e0f9b, the frozen RTL of commit 494f2ad at 115 MHz on
the flow platform's Liberty 0.1.3 (runs release_v1 and release_v1_bars;
record `runs/release_v1.rst`). Its database is the start of release 1.1.

## Closed and open

Closed:

- Interface and specification (`doc/interface.rst`, `doc/specification.rst`),
  with the 125 MHz grade and its period budget, integration notes, and the
  design review table: findings 1 to 12, the second review's cases and the
  review of the grade (G1 to G10).
- Bit-exact reference model and generated vectors (`model/`, `tests/cases/`);
  no latency changed for the grade, so the vectors are unchanged.
- RTL at `MACS_PER_LANE` = 4, with the MAC operand select registers copied
  into each `lag_mac` for the grade; the locked testbench (`tb/`, equal to
  the lock) at `+period_ns=8.0` in every run, coverage and mutants in CI.
- Flow from synthesis to GDS on the kit's Liberty 0.1.4: scripted macro and
  pin placement on the L die with a routing channel through the bank 2/3 row,
  own power grid, scan replacement and stitching by placement, clock tree
  with balanced gated branches and SRAM clock pins, design-rule repair on the
  global routes, routing with antenna repair, fill, the ECO stage on the
  routed database and the library ECO on both revisions. `make signoff`
  rebuilds it all from a clean checkout.
- Sign-off of one database with both Liberty revisions (release 2.0: runs
  release_2p0 and release_2p0_bars; release 2.1: runs release_2p1c and
  release_2p1c_bars; 9241071: run release_2p2b, without the release bars).
- Antenna diodes at the SRAM inputs and at the gates that the SRAMs drive,
  and the strict antenna check of the final GDS with the macros' metal and
  gates: 9241071's GDS has no marker (run release_2p2b), release 2.1's GDS
  fails it on bank 0's `A_ADDR[6]` (run antenna_before), and `make
  antenna-strict-bad` fails on two generated layouts and passes a third.
- Release 2.1 (c8db946): the clock distribution designed for the L, signed
  off with both revisions (run release_2p1c) and through the release bars
  (run release_2p1c_bars), with every target of 2.1 met: power 99.93 mW
  against the goal of 109.0 mW, `clk` skew 0.295 ns at slow and 0.139 ns at
  fast, latest arrival 1.791 ns, SRAM order and the G3 budget.
- Own checks on the final netlist and database (four-state reset simulation,
  scan shift through every chain, hold-buffer share, clock skew and
  insertion for each revision, cell list), each seen to fail on a bad input.
- Hand-off views of both revisions with an SDC for each mode and corner at
  8.000 ns; `make views-sdc-test` reads each SDC in plain OpenSTA, `make
  notch-test` reads the abstract into a floorplan with a macro in the notch,
  and `make views-slack-test` holds every views session, the timing models'
  included, to setup >= 0 and hold >= +0.010 ns; each rejects bad inputs.
- Outline, notch, pin sides, pin order and pin coordinates equal those of
  release 1.1: `make pin-compare` built e132358 as far as the floorplan and
  found all 319 pins equal in name, layer, edge and coordinates (run
  pins_1p1); `make pin-compare-bad` rejects a pin one track off, a pin on
  another layer and a missing database.

Open:

- Release 2.1's GDS breaks the antenna limit at two SRAM gates (221.6
  against 200, run antenna_before). Main's flow fixes it and signs off
  (run release_2p2b), but no release-bar run has given a verdict on it,
  and the extra DRC decks and a `make signoff` from an empty build folder
  have not been run on 9241071,
  so there is no release with the diodes yet.
- Release 2.0 only: the worst setup path with Liberty 0.1.4 (+0.068 ns in run release_2p0)
  runs from a bank's read capture register to a MAC product register, and
  its capture clock arrives 0.65 ns before its launch clock: the gated MAC
  branch hangs on the macro tree, and the gate balance compares it only with
  the ungated registers of its own lane, not with the bank registers that
  launch the operand (review case G3). Taking the bank capture registers into
  that comparison would give back most of the 0.65 ns; it was not done for
  release 2.0. The 2.1 flow takes them in, and its worst setup path keeps
  0.289 ns between launch and capture (run release_2p1c).
- The outline is 2,842.56 x 1,421.28 um (core), larger than the planned
  2,570 x 1,285 um, because the cells take 1.5 times the planned area. The
  notch grows with it and must be agreed with the chip.
- The power grid has no Metal5 straps over the core: the grid generator
  refuses Metal5 parallel to the Metal1 rails (PDN-0179), so Metal5 runs only
  over the macros and the core is fed from TopMetal1 through stacked vias.
- Two mutants of the sign-off's draw survive and cannot change a port (run
  mutants_survivors): one drops the reset of the profile unit's mean counter,
  which is never read before it is loaded, and one holds the load enable of
  the beamsum leg registers high, which differs only between a core reset and
  the first read. Every port of the twelve bench runs was compared cycle by
  cycle with each mutant applied by hand, from two random start states, and
  none differed (release 1.0 RTL; the grade changed neither unit).
- At 8.000 ns and 20 ns the two clocks meet every 40 ns, so the locked
  bench's reset runs see only five phase relations of `clk` and `pclk`
  (review case G8); no run sweeps the clock phase.
- The reset recovery times in the specification were measured at 115 MHz;
  at 125 MHz only their `clk` steps shorten, and the reset runs pass.
- The hand-off SDC comes in one file for each mode and corner, since no
  register lies near the mean clock arrival at all three corners; a chip
  that reads one SDC for every corner will not reproduce the block's port
  budgets.
- OpenROAD's `check_placement` does not compare two macros, so the notch test
  checks the dummy macro against the block's outline and shapes itself.
- The global-route stage repairs design rules only; its hold repair is left
  to the ECO stage. The kit's extra DRC rules ran on release 2.0's GDS
  (drc_extra_2p0), on the first 2.1 database's GDS (drc_extra_2p1b) and on
  release 2.1's (drc_extra_2p1c), 0 markers each time; on release 2.0's GDS the main deck's raw reports hold the M1.b
  and NW.b1 markers where bank pairs touch, which the 1.92 um gap removes.
- CI runs the flow through global placement; the full flow and the two
  sign-offs run by `make signoff` (4 h 27 min on 8 flow threads beside other
  runs, run release_2p1c).
- The random-start bench runs use two fixed seeds and run only in the
  coverage and mutant checks; the sign-off's bench check runs from zeros.
- In the recipe of `make signoff` at the release commit, a sign-off that
  fails leaves no status file, so the target fails with a missing-file
  message instead of the status (seen in run signoff_2p0a); the next commit
  captures the status under the shell's `-e`.

## Testbench

`tb/aberration_corrector_tb.sv` drives and reads the ports only. It is a
locked file, kept equal to the lock (`signoff lock`), and every run passes it
`+period_ns=8.0`, the grade's period. It compares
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
| `make ci` (or `make test`) | Landing checks: model self-test, cell-list checks, four-state and scan-shift scripts with their bad inputs, the strict antenna check on its bad layouts, sign-off's lock, design, bench, coverage and mutants, the flow through global placement with its checks and `signoff run --early`, and the floorplan check on a bad database |
| `make kit` | Filtered run-time copies: the platform's LEF with the kit's Liberty 0.1.4 under `build/kit/` (the flow's), and the platform's Liberty 0.1.3 under `build/kit_0p1p3/` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make eco`, `make lib-eco`, `make views` | Flow stages, each from the previous stage's saved database; `lib-eco` closes the routed database on six corners of both revisions (flow variant `libeco`), and `views` writes its hand-off views to `build/views/lib_0p1p4/` and `lib_0p1p3/` |
| `make signoff` | Every stage with both ECOs, the feed points of the IR check, the own checks, the two sign-offs side by side with `--record` (Liberty 0.1.4 and 0.1.3) and the strict antenna check beside them, the views of both revisions and their three tests, and the record-rows check; fails if any of them fails |
| `make stale` | Each stage, and whether its hashed inputs equal those of its last run |
| `make record-rows` | Fails unless `runs/signoff.csv` (or `RECORD_FILE`) holds rows of both sign-off configurations |
| `make power-sources`, `make own-checks` | Feed points in `signoff/power_sources.toml`; own checks on the final netlist and database |
| `make notch-test`, `make views-sdc-test`, `make views-slack-test` | Hand-off LEF in a test floorplan with a macro in the notch; each hand-off SDC in plain OpenSTA against the views' slack; the slack targets of every views session; each with its bad inputs |
| `make antenna-strict`, `make antenna-strict-bad` | Antenna ratios of the final GDS with the SRAMs' metal and gates, by a run-time copy of the kit's antenna deck in which a diode or driver counts only from the metal that joins it (`build/antenna_strict/`); the same check on three generated layouts, two of which must fail |
| `make pin-compare`, `make pin-compare-bad` | Pins of the final database (or `PIN_ODB`) against release 1.1's floorplan, built from commit e132358 in `build/release_1p1/`; the comparison on bad inputs |
| `make image`, `make image-routed`, `make doc-images` | Pictures of the placed and the routed design, and their reduced copies in `doc/images/` |

Release 1.1 is rebuilt by `make signoff` in a clean clone of commit e132358
with build/ linked to an empty folder. The stages and configuration that
served only the library ECO of release 1.0's database (`make kit-0p1p4`,
`make own-checks-eco`, `signoff/aberration_corrector_eco.toml`) are retired
from main; the library ECO stage itself now closes the 2.0 database on both
revisions.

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
