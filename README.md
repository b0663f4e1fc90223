# Purslane-EC lane

`purslane_lane` is one time-division duplex PAM4 lane with burst echo cancellation for a single-fiber access
transceiver, in ASAP7 at 1.0 GHz. Each clk_lane cycle it takes sixteen 8-bit ADC samples and sixteen transmit symbols,
replays the tail of the last transmit burst at the link's echo offset, subtracts a 16-tap echo estimate in sixteen
canceller slices, slices the result into PAM4 decisions, and retrains the taps by LMS over each burst's training
preamble. Per-link snapshots for 128 links sit in ten fakeram7_128x64 macros. Registers are reached over the chip's
register ring through Gray-pointer asynchronous FIFOs. The block is implemented flat.

<img src="runs/route-taps16-v11.png" width="480" alt="purslane_lane after detailed routing and the closing ECO">

The routed lane at TAPS = 16 (run route-taps16-v11): five macro pairs in rows on the north and south edges, the
canceller band between them, and columns at the west and east edges.

**Status: signed off, release 1.1 = commit d30721c.** One `make signoff` of that commit from an empty build folder
built the flow, the closing ECO, the hand-off views, the sign-off run and every own check, the read-back of the
hand-off views included. `signoff run signoff/purslane_lane.toml --release -j 6` on the same commit then gave SIGNOFF
PASS, with 31 checks passed, none failed, and frozen, antenna and levels not applicable (runs/route-taps16-v11.rst).
Every own check of the specification's targets passes (runs/own-checks.txt). signoff/pending is empty. Every figure
below is from run route-taps16-v11 unless another run is named. RTL freeze is at commit 31b6518 (the specification's
section "RTL freeze"). Figures marked * rest on the typical-only Liberty view of fakeram7_128x64 at every corner and
are estimates.

## Targets and results

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Receive throughput | 16 symbols per cycle or more | 16 | route-taps16-v11, bench `workload` |
| Transmit throughput | 16 symbols per cycle or more | 16 | route-taps16-v11, bench `workload` |
| ADC sample to decision | 10 clk_lane cycles or fewer | 8 | route-taps16-v11, bench `workload` |
| Transmit-in to DAC | 4 cycles or fewer | 3 | route-taps16-v11, bench `workload` |
| Error register to canceller tap | 8 cycles or fewer | 6 | route-taps16-v11, bench `workload` |
| Setup at SS (0.63 V, 100 C), 5% OCV, 3% uncertainty | slack 0 or more | +11.1 ps in mode func, +784 ps in mode scan * | route-taps16-v11 |
| Hold at SS and FF, 10 ps uncertainty | slack 0 or more | +5.5 ps in mode func (FF), +1.3 ps in mode scan (FF) * | route-taps16-v11 |
| Insertion delay | 350 ps clk_lane, 420 ps divided | 309.0 ps; 291.7 and 304.4 ps | route-taps16-v11 |
| Skew within a domain | 80 ps | 74.3, 23.4 and 42.2 ps | route-taps16-v11 |
| Skew clk_lane to divided clocks at crossing flops | 80 ps | 40.2 and 27.7 ps | route-taps16-v11 |
| clk_half to clk_qtr at the save and restore registers | about 30 ps | 28.6 ps (19.7 ps at FF) | route-taps16-v11 |
| Macro clock pin to its input registers | 40 ps | 31.0 ps | route-taps16-v11 |
| SLVT share | 35% of cells at most | 15.0% | route-taps16-v11 |
| Outline | 2:1, long axis east-west, 54% starting utilization | 246.24 x 123.12 um, 54.1% | route-taps16-v11 |
| Die area (goal at RTL freeze) | 30,600 um2 at most | 30,317 um2 | route-taps16-v11 |
| Routing layers | signals on M1 to M7, M8 and M9 for the grid | signals to M7 (1,130 um on M7), supply pins on M9 | route-taps16-v11 |
| Static IR drop | 3% per rail, 2.5 mW per SRAM | VDD 1.83%, VSS 1.77% with 9 bumps per rail * | route-taps16-v11 |
| Power on the workload | none | 50.91 mW, 33.12 mW of it in the macros * | route-taps16-v11 |
| Cells | about 91,000 planned, 182,000 at most | 89,977 at synthesis, 95,690 routed | route-taps16-v11 |
| Bench, coverage, mutants | every run passes, 100% lines and branches, the command's bars | 16 of 16, 100% and 100%, 30 of 30 and 20 of 20 caught | route-taps16-v11 |

The plan first estimated 50,000 cells, and the planned size was corrected to the 91,000 of the first synthesis at
TAPS = 16. runs/first_synthesis.rst gives the cause.

## Release 1.1

Release 1.1 is commit d30721c. To rebuild it, check it out with an empty folder behind `build/` and run:

```
make signoff NUM_CORES=12 SIGNOFF_ARGS="-j 6"
signoff run signoff/purslane_lane.toml --release -j 6
```

In run route-taps16-v11 the first command took 3 h 15 min (detailed routing 40.5 min, the closing ECO 49 min, the
sign-off run 1 h 2 min, the own checks with the read-back 9 min) and left the checkout unchanged, and the second took
1 h 5 min. Keep other jobs off the machine while detailed routing runs (35 GB), and give the command `-j 6`, since
at `-j 12` its fault benches ran out of memory.

Since release 1.0 (commit f19c939) the RTL, the flow to the signed database and the layout are unchanged, and every
sign-off figure is the same. What changed is what the chip team receives (doc/design_review.rst, "Review of release
1.0"):

- Liberty views whose port arcs `flow/handoff_bound.py` binds to the flat block: under the wrapper every port group
  reads the flat slack less 0.5 ps at SS and FF, setup and hold, where release 1.0 read 5 to 47 ps kinder; each corner
  has an early view for output hold (`views/purslane_lane_ss_early.lib`, `_ff_early.lib`);
- the scan-mode copies of the sequential libraries in the hand-off folder, listed relative to it, and the read-back
  on a copy of the hand-off folder alone;
- `make handoff-check` inside `make signoff`, failing on a port group that a view reads kinder than the block;
- reports that name files relative to the repository, and integration notes with the supply rule and the tree arcs
  explained, every table from the reports of run route-taps16-v11;
- the ECO's routing stop traced into the router (runs/eco-route-stop.rst) and the reason for its delay cells written.

Release 1.0 stays buildable from commit f19c939 with `make signoff NUM_CORES=12 SIGNOFF_ARGS="--record -j 6"` and the
same release command (run route-taps16-onepass, 3 h 41 min and 1 h 5 min).

## Test command

```
make test
```

It runs the reference model's self-checks and `signoff run signoff/purslane_lane.toml --only
lock,design,bench,mutants,coverage`. It then runs the flow through global placement (`make flow-ci`), `signoff run
--early` on that placement, the floorplan and scan target check on a legalized copy, and the four-state reset
simulation in Icarus. CI (`.ci/run`) calls it.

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
- `make signoff` rebuilds everything from an empty build folder: flow, closing ECO, hand-off views and feed points,
  then the `signoff` command and every own check (`make own-checks`: check-clocks at SS and FF, check-cells,
  report-sync-paths at SS and FF, test-scan, handoff-check). It fails if any of them fails and gathers the own checks'
  lines in runs/own-checks.txt.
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
  the findings of the clean runs (C1 to C5) and the review of release 1.0 (V1 to V6);
- the bit-exact reference model and its vectors, and the full RTL, frozen at 31b6518;
- the bench with the cases of every fixed weakness, all runs passing, coverage and mutants (run route-taps16-v11);
- constraints for modes func and scan, with the tap broadcast multicycle counted at the capturing end, and the
  synchronous path report (runs/sync-paths-ss.rst and -ff.rst) that fails on a false path, a multicycle path without
  an enable, a hold edge before the launching edge and a setup edge beyond the next launching edge;
- the flow from synthesis to GDS, and one `make signoff` of the release commit from an empty build folder (run
  route-taps16-v11). Every session that times mode scan reads libraries whose clock gate arc holds with scan_en
  high, as sign-off times them;
- every own check of the specification's targets (runs/own-checks.txt);
- the hand-off views in views/, built again identically in run route-taps16-v11: the LEF, and the late and early
  Liberty views written by `flow/handoff_bound.py`, whose every port group reads the flat block's slack less 0.5 ps
  under the wrapper at SS and FF (runs/handoff-bound.rst); mode scan timed from a copy of the hand-off folder alone;
  `make handoff-check` inside `make signoff`; reports that name files relative to the repository; and the integration
  notes with the supply rule (doc/integration.rst);
- the project's faults (tests/cases/faults). All nine were caught in both sign-off runs of route-taps16-v11.

Open:

- the ECO's first detailed routing session stops on DRT-1231 at a net that the ECO kept routed and the second one
  converges, which costs about 22 minutes in every ECO. runs/eco-route-stop.rst traces it into the router: no cell
  changed within 7.5 um of the pin, which has an access point when the router starts and loses it in the second
  optimization iteration. The second session stays;
- the Liberty views are bound to the flat block only for the hand-off SDC's drivers, loads and derates, and have no
  arc on the scan ports of the clk_half and clk_qtr chains (doc/integration.rst, "Known weaknesses");
- the sign-off command's fault check at `-j 12` ran out of memory in bench compiles (run route-taps16-release), so
  `make signoff` and the release run use `-j 6`.
