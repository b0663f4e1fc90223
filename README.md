# Purslane-EC lane

`purslane_lane` is one time-division duplex PAM4 lane with burst echo cancellation for a single-fiber access
transceiver, in ASAP7 at 1.0 GHz. Each clk_lane cycle it takes sixteen 8-bit ADC samples and sixteen transmit symbols,
replays the tail of the last transmit burst at the link's echo offset, subtracts a 16-tap echo estimate in sixteen
canceller slices, slices the result into PAM4 decisions, and retrains the taps by LMS over each burst's training
preamble. Release 1.2 gives the fifth and later LMS updates of each training a finer step of their own (CONTROL[11:8]
`step_fine`, reset 12, where 0 keeps every update on `step`). Per-link snapshots for 128 links sit in ten
fakeram7_128x64 macros. Registers are reached over the chip's register ring through Gray-pointer asynchronous FIFOs.
The block is implemented flat.

<img src="runs/stepfine-v12-release.png" width="480" alt="purslane_lane after the fine step ECO">

The routed lane at TAPS = 16 after the fine step ECO (run stepfine-v12-release): five macro pairs in rows on the north and
south edges, the canceller band between them, and columns at the west and east edges.

**Status: release 1.2 is released, with SIGNOFF PASS in its release run.** Release 1.2 is commit 28f5d1b, made as a
functional ECO on the signed database of release 1.1 (the specification, section "Fine step ECO (release 1.2)"). In
run stepfine-v12-release, `make signoff` built both databases from a fresh clone with an empty build folder. `signoff
run signoff/purslane_lane_stepfine.toml --release` then gave SIGNOFF PASS (32 passed, the locked limits compared), and
`signoff run signoff/purslane_lane.toml --release` on release 1.1's database gave SIGNOFF PASS (31 passed). Every own
check passed on both databases (8 of 8 and 7 of 7). The `make signoff` command itself exited 2: beside the ECO's
detailed routing, release 1.1's sign-off run lost one process to the kernel's out-of-memory killer, and the clone had
no lock folder beside it. Both release runs were made again in the same build, and the target now keeps sign-off runs
off the ECO (not yet run end to end). The release build made the same databases as run stepfine-v12. Release 1.1
(commit d30721c) stays signed off.

signoff/pending is empty. Every figure below is from run stepfine-v12-release unless another run is named. Figures marked *
rest on the typical-only Liberty view of fakeram7_128x64 at every corner and are estimates.

## Targets and results

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Receive throughput | 16 symbols per cycle or more | 16 | stepfine-v12-release, bench `workload` |
| Transmit throughput | 16 symbols per cycle or more | 16 | stepfine-v12-release, bench `workload` |
| ADC sample to decision | 10 clk_lane cycles or fewer | 8 | stepfine-v12-release, bench `workload` |
| Transmit-in to DAC | 4 cycles or fewer | 3 | stepfine-v12-release, bench `workload` |
| Error register to canceller tap | 8 cycles or fewer | 6 | stepfine-v12-release, bench `workload` |
| Setup at SS (0.63 V, 100 C), 5% OCV, 3% uncertainty | slack 0 or more | +11.2 ps in mode func, +784 ps in mode scan * | stepfine-v12-release |
| Hold at SS and FF, 10 ps uncertainty | slack 0 or more | +5.7 ps in mode func (FF), +0.4 ps in mode scan (FF) * | stepfine-v12-release |
| Insertion delay | 350 ps clk_lane, 420 ps divided | 309.0 ps; 291.1 and 303.2 ps | stepfine-v12-release |
| Skew within a domain | 80 ps | 74.2, 22.9 and 40.8 ps | stepfine-v12-release |
| Skew clk_lane to divided clocks at crossing flops | 80 ps | 40.3 and 28.8 ps | stepfine-v12-release |
| clk_half to clk_qtr at the save and restore registers | about 30 ps | 27.9 ps (20.5 ps at FF) | stepfine-v12-release |
| Macro clock pin to its input registers | 40 ps | 30.0 ps | stepfine-v12-release |
| SLVT share | 35% of cells at most | 15.0% | stepfine-v12-release |
| Outline | 2:1, long axis east-west, 54% starting utilization | 246.24 x 123.12 um, 54.1% | stepfine-v12-release |
| Die area (goal at RTL freeze) | 30,600 um2 at most | 30,317 um2 | stepfine-v12-release |
| Routing layers | signals on M1 to M7, M8 and M9 for the grid | signals to M7 (1,137 um on M7), supply pins on M9 | stepfine-v12-release |
| Static IR drop | 3% per rail, 2.5 mW per SRAM | VDD 1.83% with 9 bumps per rail * | stepfine-v12-release |
| Power on the workload | none | 50.91 mW, 33.12 mW of it in the macros * | stepfine-v12-release |
| Cells | about 91,000 planned, 182,000 at most | 90,701 at synthesis of the patched RTL, 95,803 routed | stepfine-v12-release |
| Bench, coverage, mutants | every run passes, 100% lines and branches, the command's bars | 16 of 16, 100% and 100%, 100% caught | stepfine-v12-release |
| Size of the ECO (the configuration's goals) | 290 cells added, none moved, 700 nets rerouted | 152 added, 39 removed, 0 resized or moved, 645 rerouted | stepfine-v12-release |

The plan first estimated 50,000 cells, and the planned size was corrected to the 91,000 of the first synthesis at
TAPS = 16. runs/first_synthesis.rst gives the cause. Scan hold at FF is 0.9 ps below release 1.1's, on a path far
from every changed cell whose neighbours' wires the router moved (runs/stepfine-v12.rst).

## Release 1.2: the fine step ECO

The frozen RTL, bench, model and flow of release 1.1 are unchanged, so `make eco` still builds release 1.1's signed
database. The change is in eco/: patches of the RTL, bench, vectors and model, which `make stepfine-sources` applies to
a copy in build/stepfine/src, and `make stepfine`, a script on the signed database (flow variant `stepfine`):

- synthesis of the patched copy with the flow's settings, and a comparison of unoptimized generic netlists of both
  releases (`flow/stepfine_generic.tcl`), which must find exactly the twelve registers of eco/stepfine_registers.txt
  (the four new `step_fine` flops, the four `pair_step` flops and bits 11:8 of the response word);
- their cones copied from the patched RTL's mapped netlist into the signed database down to nets that it already
  carries (`flow/stepfine_patch.py`), the old cones' dead gates swept, the new flops stitched into clk_qtr chain 7,
  new inputs tapped from the nearest buffer of their signal, and only the new cells placed with every start cell
  locked (`flow/stepfine.tcl`);
- repair of the new paths, incremental global and detailed routing, fill, GDS, netlist and SPEF.

Its sign-off configuration, signoff/purslane_lane_stepfine.toml, includes the locked limits unchanged, judges the
patched copy with the resynthesized netlist as files.synth, keeps ports, pins, pin order, outline, placement and clock
tree of the 1.1 database (signoff/purslane_lane_stepfine.frozen.toml, written by `make stepfine-frozen`), holds the
ECO to its size and plants two faults on the new selection. The hand-off views of release 1.2 are in views/stepfine/.
doc/interface.rst says how a host tells release 1.2 from 1.1 (CONTROL[11:8] reads 12 after the lane reset).

To rebuild release 1.2, check out main (or the release commit 28f5d1b) beside the folder that holds the locked
limits, with an empty folder behind `build/`, and run:

```
make signoff NUM_CORES=12 SIGNOFF_ARGS="--release -j 4"
```

On main, `make signoff` builds release 1.1's database; then, side by side, release 1.1's hand-off views and feed points
and the fine step ECO; then, side by side, release 1.1's `signoff run signoff/purslane_lane.toml` and own checks
(runs/own-checks.txt), and release 1.2's hand-off views, `[frozen]` figures, `signoff run
signoff/purslane_lane_stepfine.toml` and own checks (runs/stepfine/own-checks.txt). With `--release` in SIGNOFF_ARGS
both sign-off runs are release runs. Each part's output is prefixed with `[1.1]` or `[1.2]` and kept in
build/own-checks/TARGET.log. At 28f5d1b the two chains started together after release 1.1's database, and in run
stepfine-v12-release the command took 4 h 30 min; that run's record says how release 1.1's sign-off run ran out of
memory beside the ECO's routing. The order on main keeps sign-off runs off the ECO and has not been run end to end.
Keep other jobs off the machine: detailed routing peaks at 34 GB.

## Release 1.1

Release 1.1 is commit d30721c. To rebuild it, check it out with an empty folder behind `build/` and run:

```
make signoff NUM_CORES=12 SIGNOFF_ARGS="-j 6"
signoff run signoff/purslane_lane.toml --release -j 6
```

In run route-taps16-v11 the first command took 3 h 15 min and the second 1 h 5 min. Keep other jobs off the machine
while detailed routing runs (35 GB), and give the command `-j 6`, since at `-j 12` its fault benches ran out of
memory. Release 1.0 stays buildable from commit f19c939 (run route-taps16-onepass).

## Test command

```
make test
```

It runs the reference model's self-checks and `signoff run signoff/purslane_lane.toml --only
lock,design,bench,mutants,coverage`. It then runs the flow through global placement (`make flow-ci`), `signoff run
--early` on that placement, the floorplan and scan target check on a legalized copy, and the four-state reset
simulation in Icarus. Last it applies the patches of release 1.2 to a copy (`make stepfine-sources`), and runs the
ECO's bench (`signoff run signoff/purslane_lane_stepfine.toml --only design,bench`) and the four-state simulation of
the patched RTL. CI (`.ci/run`) calls it.

Other targets:

- `make synth`, `make floorplan`, `make place`, `make cts`, `make route` and `make final` build the flow's stages.
  `make final` ends with the GDS, and `make place-report` times and maps the placement.
- `make eco` builds the final database if needed and repairs it once more against its extracted parasitics, in both
  modes, as the flow variant eco with its own GDS. Sign-off, our own checks, the picture and the hand-off views read
  this variant.
- `make check-cells`, `make check-clocks` and `make report-sync-paths` run the project's own target checks on the
  signed database. `make test-checks` shows each of them failing on its bad input.
- `make test-scan` shifts through all 16 chains of the final netlist, and `make picture` draws the layout.
- `make power-sources` writes the supply feed points, and `make model` regenerates tests/cases from the model.
- `make handoff-views` writes the hand-off views into build/handoff: GDS, netlist, SPEF, each mode's SDC at SS and FF
  with the port budgets resolved, the library lists with the scan-mode library copies, an abstract LEF, and a late and
  an early Liberty view at SS and FF whose port arcs `flow/handoff_bound.py` binds to the flat block's slack.
  `make handoff-reports` adds the timing, IR and crossing reports of the sign-off run, and `make handoff-check` reads
  every view back from a copy of the hand-off folder alone and fails on a port group that the Liberty views read
  kinder than the flat block (doc/integration.rst).
- `make stepfine` builds the fine step ECO on the signed database of release 1.1, `make stepfine-frozen` writes its
  `[frozen]` table, `make stepfine-handoff-views` its hand-off views into build/handoff-stepfine, and `make
  stepfine-own-checks` every own check on it into runs/stepfine/.
- `make scan-table` writes the scan chain table of the signed database (runs/scan-chains.rst), which `make test-scan`
  then holds the database to.
- `make signoff` rebuilds everything from an empty build folder: flow and closing ECO; then, side by side, release
  1.1's hand-off views and feed points and the fine step ECO; then, side by side, release 1.1's `signoff` run and own
  checks (`make signoff-base-run`) and release 1.2's views, `[frozen]` figures, feed points, `signoff` run and own
  checks (`make signoff-stepfine`). The own checks (`make own-checks`) are the sign-off reports beside the views,
  check-clocks at SS and FF, check-cells, report-sync-paths at SS and FF, test-scan, test-checks, handoff-check, and
  for release 1.2 the four-state run of the patched RTL. It fails if any of them fails, and each check writes its
  verdict into runs/own-checks.txt or runs/stepfine/own-checks.txt as it ends. No sign-off run overlaps the ECO's
  detailed routing, since beside it one ran out of memory (run stepfine-v12-release).
- `signoff run signoff/purslane_lane.toml --only faults` plants each fault of the configuration (tests/cases/faults)
  in a copy of the project and checks that the named check fails.

## Tools

The project needs:

- the machine's `signoff` command, which is the project's sign-off;
- OpenROAD-flow-scripts, with OpenROAD and Yosys (`read_slang`);
- Verilator, Icarus Verilog, KLayout and Python 3;
- Debian's `xvfb`, for `make picture`.

## What is closed and what is open

Closed:

- the specification, interface and design review (doc/), with R20 to R22, the review of the routed lane (H1 to H5),
  the findings of the clean runs (C1 to C5), the reviews of release 1.0 (V1 to V6) and 1.1 (W1 to W5), and the review
  of the fine step ECO's plan (X1 to X9);
- the bit-exact reference model and its vectors, and the full RTL of release 1.1, frozen at 31b6518;
- the fine step ECO: its patches, its bench with the new case passing 16 of 16 runs, coverage, mutants and its two
  faults, and its routed database with SIGNOFF PASS of its configuration in the release run (run
  stepfine-v12-release);
- constraints for modes func and scan, with the tap broadcast multicycle counted at the capturing end, and the
  synchronous path report (runs/sync-paths-ss.rst and -ff.rst, runs/stepfine/ for release 1.2) that fails on a false
  path, a multicycle path without an enable, a hold edge before the launching edge and a setup edge beyond the next
  launching edge;
- every own check of the specification's targets on both databases (runs/own-checks.txt, runs/stepfine/own-checks.txt);
- the hand-off views in views/ and views/stepfine/, with one clock balance target per clock, library lists below a
  kit root that the reader sets, the scan chain table written from the database (runs/scan-chains.rst,
  runs/stepfine/scan-chains.rst) and the wrapper read-back tables (runs/handoff-wrapper.txt), and the integration
  notes (doc/integration.rst).

Open:

- release 1.2's `make signoff` did not pass in one go (run stepfine-v12-release): release 1.1's sign-off run lost a
  process to the out-of-memory killer beside the ECO's detailed routing, and the clone had no lock folder beside it,
  so both release runs were made again in the same build; the order on main, with no sign-off run beside the ECO, has
  not been run end to end;
- the closing ECO's first detailed routing session stops on DRT-1231 and the second one converges, about 22 minutes
  each time (runs/eco-route-stop.rst says what was read and what was not); the fine step ECO's routing converged in
  one session;
- with a slower driver on `clk_lane` than the SDC's BUFx4, `burst_*` misses hold at FF by 0.3 ps in the flat block
  and the Liberty views read 3.5 ps kinder than it; the views are bound only for the hand-off SDC's drivers, loads and
  derates, and have no arc on the scan ports of the clk_half and clk_qtr chains (doc/integration.rst);
- scan hold at FF is +0.4 ps on the ECO's database, 0.9 ps below release 1.1, from wires that the router moved;
- the sign-off command's fault check at `-j 12` ran out of memory in bench compiles (run route-taps16-release), so
  the two sign-off runs of `make signoff` use `-j 4` each, side by side.
