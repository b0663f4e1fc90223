# Purslane-EC lane

`purslane_lane` is one time-division duplex PAM4 lane with burst echo cancellation for a single-fiber access
transceiver, in ASAP7 at 1.0 GHz. Each clk_lane cycle it takes sixteen 8-bit ADC samples and sixteen transmit symbols,
replays the tail of the last transmit burst at the link's echo offset, subtracts a 16-tap echo estimate in sixteen
canceller slices, slices the result into PAM4 decisions, and retrains the taps by LMS over each burst's training
preamble. The fifth and later LMS updates of each training take a finer step of their own (CONTROL[11:8] `step_fine`).
Per-link snapshots for 128 links sit in ten fakeram7_128x64 macros. Registers are reached over the chip's register ring
through Gray-pointer asynchronous FIFOs. The block is implemented flat, and holds 1,760 spare cells for metal-only fixes.

<img src="runs/layout-v22.png" width="480" alt="purslane_lane of release 2.0">

The routed lane at TAPS = 16 in release 2.0 (run layout-v22): five macro pairs in rows on the north and south edges,
the canceller band between them, and columns at the west and east edges. runs/layout-v21-spares.png marks the 40
clusters of spare cells, which run layout-v22 left where they were.

**Status: release 2.0 (commit 813ae5c) is signed off. One `make signoff` of that commit from an empty build folder
(run layout-v22-release) exited 0, with SIGNOFF PASS in its `--release` run (31 passed, the lock and every recorded
figure among them) and every own check passed.** Release 2.0 is a new layout from the RTL, which now holds the fine
step and a reset handshake of the register ring that reports every lane reset to the host and executes no stale
request at power-up (doc/interface.rst, sections "Register ring" and "Resets at the ports"). Run layout-v22 kept run
layout-v21's base variant and repaired the closing ECO's result once more on its global routes, which took setup at SS
in mode func from -27.1 ps to +11.7 ps. `signoff run signoff/purslane_lane.toml --record -j 4` then gave SIGNOFF PASS
with 30 checks passed, the faults 15 of 15 among them, and `make own-checks` passed 9 of 9 (runs/own-checks.txt). The
release run rebuilt the same databases byte for byte (runs/layout-v22-release.rst).

Every figure below is from run layout-v22 unless another run is named. Figures marked * rest on the typical-only
Liberty view of fakeram7_128x64 at every corner and are estimates.

## Targets and results

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Receive throughput | 16 symbols per cycle or more | 16 | layout-v22, bench `workload` |
| Transmit throughput | 16 symbols per cycle or more | 16 | layout-v22, bench `workload` |
| ADC sample to decision | 10 clk_lane cycles or fewer | 8 | layout-v22, bench `workload` |
| Transmit-in to DAC | 4 cycles or fewer | 3 | layout-v22, bench `workload` |
| Error register to canceller tap | 8 cycles or fewer | 6 | layout-v22, bench `workload` |
| Setup at SS (0.63 V, 100 C), 5% OCV, 3% uncertainty | slack 0 or more | +11.7 ps in mode func, +858 ps in mode scan * | layout-v22 |
| Hold at SS and FF, 10 ps uncertainty | slack 0 or more | +7.7 ps in mode func (FF), +5.8 ps in mode scan (FF) * | layout-v22 |
| Insertion delay | 350 ps clk_lane, 420 ps divided | 323.3 ps; 304.8 and 302.3 ps | layout-v22 |
| Skew within a domain | 80 ps | 75.3, 20.9 and 38.4 ps at SS (79.1 ps for clk_lane at FF) | layout-v22 |
| Skew clk_lane to divided clocks at crossing flops | 80 ps | 27.6 and 32.4 ps (27.4 and 32.6 ps at FF) | layout-v22 |
| clk_half to clk_qtr at the save and restore registers | about 30 ps | 21.8 ps (19.6 ps at FF) | layout-v22 |
| Macro clock pin to its input registers | 40 ps | 19.4 ps | layout-v22 |
| SLVT share | 35% of cells at most | 14.4% | layout-v22 |
| Outline | 2:1, long axis east-west, 54% starting utilization | 246.24 x 123.12 um, 54.5% at the floorplan, 58.3% with every cell and spare | layout-v22 |
| Die area (goal at RTL freeze) | 30,600 um2 at most | 30,317 um2 | layout-v22 |
| Routing layers | signals on M1 to M7, M8 and M9 for the grid | signals to M7, supply pins on M9 | layout-v22 |
| Static IR drop | 3% per rail, 2.5 mW per SRAM | VDD 1.83%, VSS 1.77%, with 9 bumps per rail * | layout-v22 |
| Power on the workload | none | 50.92 mW * | layout-v22 |
| Cells | about 91,000 planned, 182,000 at most | 90,846 at synthesis, 99,209 routed, of them 1,760 spares | layout-v22 |
| Bench, coverage, mutants | every run passes, 100% lines and branches, the command's bars | 16 of 16, 100% and 100%, 96.7% of all drawn and 90.0% in control logic caught | layout-v22 |

The plan first estimated 50,000 cells, and the planned size was corrected to the 91,000 of the first synthesis at
TAPS = 16. runs/first_synthesis.rst gives the cause. runs/layout-v20.rst compares the new layout with release 1.3's, and runs/layout-v21.rst the
second build of it with the first, runs/layout-v22.rst the closing ECO's second repair round, and
runs/layout-v22-release.rst the release run.

## Releases

- Release 1.1 (commit d30721c): the lane as frozen, closed by `make eco`.
- Release 1.2 (commit 28f5d1b): the fine step, a functional ECO on release 1.1's database.
- Release 1.3 (commit acfbadd): 1,760 spare cells in 40 clusters, a placement ECO on release 1.2's database, with views
  of mode scan.
- Release 2.0 (commit 813ae5c): a new layout from the RTL, with the fine step merged into the RTL, bench, cases and model,
  the register ring's reset handshake changed so that every lane reset is reported and no stale request runs at
  power-up, a late burst that spends every restore pending when it begins, and the spare cells placed by the flow at
  the end of the clock tree stage (the specification, section "Spare cells").

The scripts, patches and configurations of the two ECOs stay in the tree for the record, outside the build and CI, and
run at commit acfbadd: eco/ (patches, make files, changed registers, faults), flow/stepfine.tcl,
flow/stepfine_generic.tcl, flow/stepfine_patch.py, flow/stepfine_frozen.py, flow/spares.tcl, flow/eco_scan_timing.tcl,
signoff/purslane_lane_patched.toml, signoff/purslane_lane_stepfine.toml, signoff/purslane_lane_stepfine.frozen.toml,
signoff/purslane_lane_spares.toml, views/stepfine/, views/spares/, runs/stepfine/ and runs/spares/.

To rebuild release 2.0, check out its commit beside the folder that holds the locked limits, with an empty folder
behind `build/`, and run:

```
make signoff NUM_CORES=12 SIGNOFF_ARGS="--release -j 4"
```

It builds the flow to GDS with the spare cells, the closing ECO, the hand-off views and feed points, then the
sign-off run at `-j 4` and every own check. In run layout-v22-release these took 1 h 17 min, 55 min, 7 min, 1 h 30 min
and 19 min, 4 h 09 min in all, with a peak of 35.4 GB in detailed routing. The flow's
stages run again when an input is newer than their database, and the closing ECO when the content of its inputs
changes, so an interrupted run restarts from the saved databases.

## Test command

```
make test
```

It runs the reference model's self-checks and `signoff run signoff/purslane_lane.toml --only
lock,design,bench,mutants,coverage`. It then runs the flow through global placement (`make flow-ci`), `signoff run
--early` on that placement, the floorplan and scan target check on a legalized copy, the four-state reset simulation
in Icarus, and the power-up test (`make test-powerup`): the whole lane from random start states in Verilator, at the
minimum reset lengths, with and without an early lane reset, 5,632 starts (tests/powerup). CI (`.ci/run`) calls it.

Other targets:

- `make synth`, `make floorplan`, `make place`, `make cts`, `make route` and `make final` build the flow's stages.
  `make final` ends with the GDS, and `make place-report` times and maps the placement. `make cts` also places the
  spare cells of the specification's plan.
- `make eco` builds the final database if needed and repairs it once more against its extracted parasitics, in both
  modes, and then again on its global routes, as the flow variant eco with its own GDS. Sign-off, our own checks, the picture and the hand-off views read
  this variant.
- `make check-cells`, `make check-clocks` and `make report-sync-paths` run the project's own target checks on the
  signed database. `make test-checks` shows each of them failing on its bad input.
- `make check-spares` checks the spares against the specification's plan, with the replay of the fanout-free cones of
  the fine step's registers on the spares within 45 um, and `make test-spares-check` shows it failing on an open
  spare input and a clocked spare flop.
- `make test-scan` shifts through all 16 chains of the final netlist, `make scan-table` writes the scan chain table
  (runs/scan-chains.rst) that `make test-scan` holds the database to, and `make picture` draws the layout.
- `make power-sources` writes the supply feed points, and `make model` regenerates tests/cases from the model.
- `make handoff-views` writes the hand-off views into build/handoff: GDS, netlist, SPEF, each mode's SDC at SS and FF
  with the port budgets resolved, the library lists with the scan-mode library copies, an abstract LEF, and a late and
  an early Liberty view of each mode at SS and FF whose port arcs `flow/handoff_bound.py` binds to the flat block's
  slack. `make handoff-reports` adds the timing, IR and crossing reports of the sign-off run, and `make handoff-check`
  reads every view back from a copy of the hand-off folder alone and fails on a port group that the Liberty views read
  kinder than the flat block (doc/integration.rst).
- `make signoff` builds everything from an empty build folder to the sign-off run and every own check. The own checks
  (`make own-checks`) are the sign-off reports beside the views, check-clocks at SS and FF, check-cells,
  report-sync-paths at SS and FF, test-scan, test-checks, handoff-check, check-spares and test-spares-check. Each
  check writes its verdict into runs/own-checks.txt as it ends, and the target fails if any fails. The feed points
  that the target generates must equal the committed ones that sign-off reads.
- `signoff run signoff/purslane_lane.toml --only faults` plants each fault of the configuration (tests/cases/faults,
  tests/cases/spares) in a copy of the project and checks that the named check fails.

## Tools

The project needs:

- the machine's `signoff` command, which is the project's sign-off;
- OpenROAD-flow-scripts, with OpenROAD and Yosys (`read_slang`);
- Verilator, Icarus Verilog, KLayout and Python 3;
- Debian's `xvfb`, for `make picture`.

## What is closed and what is open

Closed:

- the specification, interface and design review (doc/), with the review of the port mend (R-P1 to R-P4, R-Q1 and
  R-Q2), the reviews of release 1.2 (Y1 to Y5) and of the spare-cell plan (Z1 to Z7);
- the bit-exact reference model and its vectors, and the RTL of release 2.0 with the fine step and the register
  ring's reset handshake;
- the bench, with lane resets stepped across 3- and 12-cycle ring resets and their handshakes, ring resets after a
  lane reset's recovery, and second bursts after late bursts with one and two restores pending, and the power-up test
  from random start states (each fails on the RTL before the mend);
- constraints for modes func and scan, and the synchronous path report (runs/sync-paths-ss.rst and -ff.rst);
- the hand-off views in views/, late and early Liberty views of both modes at SS and FF, read back under the wrapper
  (runs/handoff-wrapper.txt), and the integration notes (doc/integration.rst).
- the layout of release 2.0 signed off in run layout-v22, with every own check passed on its database, and
  rebuilt from an empty build folder by one `make signoff` in run layout-v22-release, which passed in one go.

Open:

- the closing ECO's second round, on global routes, mends setup and hold but not slew or capacitance, because
  `repair_design` stops there (RSZ-0074) on nets whose global routes from the base flow no longer reach every pin;
- the scan-mode hold step after the tree legalizes with the spares free and moved one spare out of its tile in run
  layout-v21; the closing ECO moves it back;
- three mutants of the reset handshake survive the command's mutant runs, which start from reset, within its bars;
  the power-up test now catches all three, from inside the FIFOs (runs/layout-v20.rst);
- a lane reset between a nack and the host's resend is not nacked again, so the host must write its registers again
  after every nack (the interface's host contract, the design review's R-Q1);
- the views bind every port 0.5 ps below the flat block, so where the block's slack is under 0.5 ps the view reads a
  miss that the block does not have;
- the views are bound only for the hand-off SDC's drivers, loads and derates: with a BUFx2 on `clk_lane` in place of the
  SDC's BUFx4 they read 0.9 to 8.8 ps kinder than the flat block, which then holds `adc_data` by only 1.8 ps at FF
  (runs/handoff-wrapper.txt);
- the port budgets count from the clk_lane register that the SDC's `at_mean_arrival` picks at the mean arrival; run
  layout-v22 picked another one than run layout-v21, whose early and late arrivals lie 43.4 ps apart against 38.0 ps,
  so every clk_lane port's slack at SS moved by 2.7 ps while the balance target stayed at 267.6 ps
  (doc/integration.rst);
- two builds of the same flow inputs at 12 threads, runs layout-v21 and layout-v22-release, placed one cell
  (`_109077_`) mirrored in one and not in the other at detailed placement; the clock tree stage's databases were equal
  again, and the cause was not looked into (runs/layout-v22-release.rst);
- the fault check of the sign-off command runs at `-j 4` to 6, since at `-j 12` its bench compiles ran out of memory.
