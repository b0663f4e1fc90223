# Purslane-EC lane

`purslane_lane` is one time-division duplex PAM4 lane with burst echo cancellation for a single-fiber access
transceiver, in ASAP7 at 1.0 GHz. Each clk_lane cycle it takes sixteen 8-bit ADC samples and sixteen transmit symbols,
replays the tail of the last transmit burst at the link's echo offset, subtracts a 16-tap echo estimate in sixteen
canceller slices, slices the result into PAM4 decisions, and retrains the taps by LMS over each burst's training
preamble. The fifth and later LMS updates of each training take a finer step of their own (CONTROL[11:8] `step_fine`).
Per-link snapshots for 128 links sit in ten fakeram7_128x64 macros. Registers are reached over the chip's register ring
through Gray-pointer asynchronous FIFOs. The block is implemented flat, and holds 1,760 spare cells for metal-only fixes.

<img src="runs/spares-v13.png" width="480" alt="purslane_lane of release 1.3">

The routed lane at TAPS = 16 in release 1.3 (run spares-v13): five macro pairs in rows on the north and south edges,
the canceller band between them, and columns at the west and east edges. runs/spares-v13-spares.png marks the 40
clusters of spare cells.

**Status: release 1.3 passes sign-off, and its one-command release build is still to be made.** In run spares-v13
its configuration, signoff/purslane_lane_spares.toml, gave SIGNOFF PASS in a `--release` run (32 passed, the locked
limits compared), after a `--record` run had written its figures. The first release run had failed only `record`,
since runs/signoff.csv had no row for the new configuration and a release run may not write one. Every own check
passed on its database (10 of 10, runs/spares/own-checks.txt). These runs judged databases of releases 1.1 and 1.2
built earlier from an empty build folder (run stepfine-v12-release), not one `make signoff` from an empty build
folder, which the release still needs. On the same build and on main, release 1.2's configuration, changed by a new
bench, four faults and two goals, gave SIGNOFF PASS in a `--release` run (32 passed, own checks 9 of 9), and release
1.1's unchanged configuration gave SIGNOFF PASS in a `--release` run (31 passed, own checks 7 of 7).

signoff/pending is empty. Every figure below is from run spares-v13 unless another run is named. Figures marked * rest
on the typical-only Liberty view of fakeram7_128x64 at every corner and are estimates.

## Targets and results

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Receive throughput | 16 symbols per cycle or more | 16 | spares-v13, bench `workload` |
| Transmit throughput | 16 symbols per cycle or more | 16 | spares-v13, bench `workload` |
| ADC sample to decision | 10 clk_lane cycles or fewer | 8 | spares-v13, bench `workload` |
| Transmit-in to DAC | 4 cycles or fewer | 3 | spares-v13, bench `workload` |
| Error register to canceller tap | 8 cycles or fewer | 6 | spares-v13, bench `workload` |
| Setup at SS (0.63 V, 100 C), 5% OCV, 3% uncertainty | slack 0 or more | +10.1 ps in mode func, +784 ps in mode scan * | spares-v13 |
| Hold at SS and FF, 10 ps uncertainty | slack 0 or more | +5.6 ps in mode func (FF), +1.3 ps in mode scan (FF) * | spares-v13 |
| Insertion delay | 350 ps clk_lane, 420 ps divided | 309.1 ps; 291.2 and 303.9 ps | spares-v13 |
| Skew within a domain | 80 ps | 74.3, 22.9 and 41.6 ps | spares-v13 |
| Skew clk_lane to divided clocks at crossing flops | 80 ps | 40.2 and 28.0 ps | spares-v13 |
| clk_half to clk_qtr at the save and restore registers | about 30 ps | 28.0 ps (20.6 ps at FF) | spares-v13 |
| Macro clock pin to its input registers | 40 ps | 30.8 ps | spares-v13 |
| SLVT share | 35% of cells at most | 14.7% | spares-v13 |
| Outline | 2:1, long axis east-west, 54% starting utilization | 246.24 x 123.12 um, 54.1% at the floorplan, 57.4% with every cell and spare | spares-v13 |
| Die area (goal at RTL freeze) | 30,600 um2 at most | 30,317 um2 | spares-v13 |
| Routing layers | signals on M1 to M7, M8 and M9 for the grid | signals to M7, supply pins on M9 | spares-v13 |
| Static IR drop | 3% per rail, 2.5 mW per SRAM | VDD 1.83%, VSS 1.77%, with 9 bumps per rail * | spares-v13 |
| Power on the workload | none | 50.92 mW, 33.12 mW of it in the macros * | spares-v13 |
| Cells | about 91,000 planned, 182,000 at most | 90,701 at synthesis of the patched RTL, 97,563 routed, of them 1,760 spares | spares-v13 |
| Bench, coverage, mutants | every run passes, 100% lines and branches, the command's bars | 16 of 16, 100% and 100%, 100% caught | spares-v13 |
| Size of the ECO (the configuration's goals) | 1,680 cells added as sign-off counts them, none removed, resized or moved, 6,000 nets rerouted | 1,680 (1,760 cells), 0, 0, 0, 904 rerouted | spares-v13 |

The plan first estimated 50,000 cells, and the planned size was corrected to the 91,000 of the first synthesis at
TAPS = 16. runs/first_synthesis.rst gives the cause. Against release 1.2, setup in mode func fell by 1.1 ps on the path
from the lane reset synchronizer to the clk_qtr divider gate, whose reset buffer tree the router rerouted near the
spares, and scan hold at FF rose by 0.8 ps, since the scan SDC refers the tester ports to another register
(runs/spares-v13.rst).

## Releases

Each release is an ECO on the signed database of the one before, so the frozen RTL, bench, model and flow stay as they
are and `make eco` still builds release 1.1's database.

- Release 1.1 (commit d30721c): the lane as frozen, closed by `make eco`.
- Release 1.2 (commit 28f5d1b): the fine step, a functional ECO (`make stepfine`, the specification, section "Fine step
  ECO (release 1.2)"). Patches in eco/ go onto a copy under build/stepfine/src.
- Release 1.3 (this main): 1,760 spare cells in 40 clusters, a placement ECO (`make spares`, the specification,
  section "Spare cells (release 1.3)") on release 1.2's database, with views of mode scan beside those of mode func.

Release 1.2's `make signoff` did not pass in one go. In run stepfine-v12-release, on a clean clone of 28f5d1b, it
exited 2: release 1.1's sign-off run lost a process to the kernel's out-of-memory killer beside the fine step ECO's
detailed routing, and no lock folder lay beside the clone. Release 1.2's own chain inside it passed (SIGNOFF PASS with
the lock not compared, own checks 8 of 8). Both release runs were then made again by hand in the same build: SIGNOFF
PASS for release 1.2's configuration (32 passed, lock compared) and for release 1.1's (31 passed).

To rebuild release 1.3, check out its commit beside the folder that holds the locked limits, with an empty folder
behind `build/`, and run:

```
make signoff NUM_CORES=12 SIGNOFF_ARGS="--release -j 4"
make signoff-releases NUM_CORES=4 SIGNOFF_ARGS="--release -j 4"
```

The first builds release 1.1's database (flow about 1 h 30 min, closing ECO about 1 h), the fine step ECO (about
40 min) and the spare-cell ECO (47 min in run spares-v13), then release 1.3's hand-off views, its release run and
every own check (runs/spares/own-checks.txt). No sign-off run overlaps an ECO's detailed routing, which peaks at
35 GB. Every stage saves its database and runs again only when the content of its inputs changes, so an interrupted
run restarts from the saved databases. The second signs releases 1.1 and 1.2 on those databases, side by side (runs/
own-checks.txt and runs/stepfine/own-checks.txt). To rebuild an earlier release, check out its commit and follow its
README.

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
  an early Liberty view of each mode at SS and FF whose port arcs `flow/handoff_bound.py` binds to the flat block's
  slack.
  `make handoff-reports` adds the timing, IR and crossing reports of the sign-off run, and `make handoff-check` reads
  every view back from a copy of the hand-off folder alone and fails on a port group that the Liberty views read
  kinder than the flat block (doc/integration.rst).
- `make stepfine` builds the fine step ECO on the signed database of release 1.1, `make stepfine-frozen` compares its
  `[frozen]` table with the committed one, `make stepfine-handoff-views` its hand-off views into build/handoff-stepfine, and `make
  stepfine-own-checks` every own check on it into runs/stepfine/.
- `make scan-table` writes the scan chain table of the signed database (runs/scan-chains.rst), which `make test-scan`
  then holds the database to.
- `make spares` builds the spare-cell ECO on release 1.2's database, `make check-spares` checks its spares against the
  specification's plan, and `make spares-handoff-views` and `make spares-own-checks` write its views and own checks.
- `make signoff` builds everything from an empty build folder to release 1.3's release run and own checks, and `make
  signoff-releases` signs releases 1.1 and 1.2 on their saved databases (see Releases). The own checks (`make
  own-checks`) are the sign-off reports beside the views, check-clocks at SS and FF, check-cells, report-sync-paths at
  SS and FF, test-scan, test-checks, handoff-check, and for releases 1.2 and 1.3 the four-state run of the patched RTL,
  and `make test-tables` (release 1.2) or `make check-spares` and `make test-spares-check` (release 1.3). Each check
  writes its verdict into the release's own-checks.txt as it ends, and the target fails if any fails. A table that a
  target generates and sign-off reads (feed points, release 1.2's `[frozen]` table) must equal the committed one.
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

- the specification, interface and design review (doc/), with the reviews of release 1.2 (Y1 to Y5) and of the
  spare-cell plan (Z1 to Z7);
- the bit-exact reference model and its vectors, and the full RTL of release 1.1, frozen at 31b6518;
- the fine step ECO, with its bench now writing CONTROL in mid-training at every edge a write can land on, on the RTL
  and on both netlists, and four faults;
- the spare-cell ECO: 1,760 cells placed with every start cell locked, tie nets routed in one session with no
  violation, `make check-spares` (count, kinds, ties, open outputs, clocks, chains, reach per unit and the replay of
  the fine step ECO's 152 cells on the spares within 45 um), seen failing on an open input and on a clocked spare flop;
- constraints for modes func and scan, and the synchronous path report (runs/spares/sync-paths-ss.rst and -ff.rst);
- the hand-off views in views/spares/, now with late and early views of mode scan at SS and FF, read back under the
  wrapper (runs/spares/handoff-wrapper.txt), and the integration notes (doc/integration.rst).

Open:

- release 1.3 needs one `make signoff` from an empty build folder beside the lock folder, with its release run inside;
  run spares-v13 made the release run on databases built earlier;
- the closing ECO's first detailed routing session stops on DRT-1231 and the second one converges, about 22 minutes
  each time (runs/eco-route-stop.rst); the fine step ECO's and the spare-cell ECO's routing converged in one session;
- the views bind every port 0.5 ps below the flat block, so where the block's slack is under 0.5 ps the view reads a
  miss that the block does not have (in release 1.2, `scan_in*` hold at FF read -0.1 ps in the view against +0.4 ps flat; in release 1.3 the flat slack is +1.3 ps);
- with a slower driver on `clk_lane` than the SDC's BUFx4, `burst_*` misses hold at FF in the flat block; the views are
  bound only for the hand-off SDC's drivers, loads and derates (doc/integration.rst);
- the fault check of the sign-off command runs at `-j 4` to 6, since at `-j 12` its bench compiles ran out of memory.
