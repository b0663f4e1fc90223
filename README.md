# Purslane-EC lane

`purslane_lane` is one time-division duplex PAM4 lane with burst echo cancellation for a single-fiber access
transceiver, in ASAP7 at 1.0 GHz. Each clk_lane cycle it takes sixteen 8-bit ADC samples and sixteen transmit symbols,
replays the tail of the last transmit burst at the link's echo offset, subtracts a 16-tap echo estimate in sixteen
canceller slices, slices the result into PAM4 decisions, and retrains the taps by LMS over each burst's training
preamble. Per-link snapshots for 128 links sit in ten fakeram7_128x64 macros. Registers are reached over the chip's
register ring through Gray-pointer asynchronous FIFOs. The block is implemented flat.

<img src="runs/route-taps16-clean.png" width="480" alt="purslane_lane after detailed routing and the closing ECO">

The routed lane at TAPS = 16 (run route-taps16-clean): five macro pairs in rows on the north and south edges, the
canceller band between them, and columns at the west and east edges.

**Status: not signed off.** One `make signoff` from an empty build folder on commit 7e81138 (run route-taps16-clean)
gave SIGNOFF FAIL: 27 checks of the `signoff` command passed and one failed, hold in mode scan at FF (-3.7 ps on 49
endpoints). Of the project's own targets, one is missed by 1.3 ps (clk_half to clk_qtr at the macros), and the closing
ECO's router left 391 violations that the command's routing and DRC checks do not flag. The three stand in
signoff/pending. RTL freeze is at commit 31b6518 (the specification's section "RTL freeze"). Every figure below is from
run route-taps16-clean unless another run is named. Figures marked * rest on the typical-only Liberty view of
fakeram7_128x64 at every corner and are estimates.

## Targets and results

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Receive throughput | 16 symbols per cycle or more | 16 | route-taps16-clean, bench `workload` |
| Transmit throughput | 16 symbols per cycle or more | 16 | route-taps16-clean, bench `workload` |
| ADC sample to decision | 10 clk_lane cycles or fewer | 8 | route-taps16-clean, bench `workload` |
| Transmit-in to DAC | 4 cycles or fewer | 3 | route-taps16-clean, bench `workload` |
| Error register to canceller tap | 8 cycles or fewer | 6 | route-taps16-clean, bench `workload` |
| Setup at SS (0.63 V, 100 C), 5% OCV, 3% uncertainty | slack 0 or more | +9.7 ps in mode func, +797 ps in mode scan * | route-taps16-clean |
| Hold at SS and FF, 10 ps uncertainty | slack 0 or more | +4.6 ps in mode func; -3.7 ps in mode scan at FF (fail) * | route-taps16-clean |
| Insertion delay | 350 ps clk_lane, 420 ps divided | 307.9 ps; 289.9 and 302.7 ps | route-taps16-clean |
| Skew within a domain | 80 ps | 72.1, 22.2 and 45.0 ps | route-taps16-clean |
| Skew clk_lane to divided clocks at crossing flops | 80 ps | 40.2 and 29.0 ps | route-taps16-clean |
| clk_half to clk_qtr at the save and restore registers | about 30 ps | 31.3 ps (fail, 25.8 ps at FF) | route-taps16-clean |
| Macro clock pin to its input registers | 40 ps | 28.1 ps | route-taps16-clean |
| SLVT share | 35% of cells at most | 15.0% | route-taps16-clean |
| Outline | 2:1, long axis east-west, 54% starting utilization | 246.24 x 123.12 um, 54.1% | route-taps16-clean |
| Die area (goal at RTL freeze) | 30,600 um2 at most | 30,317 um2 | route-taps16-clean |
| Routing layers | signals on M1 to M7, M8 and M9 for the grid | signals to M7 (1,523 um on M7 before the ECO), supply pins on M9 | route-taps16-clean |
| Static IR drop | 3% per rail, 2.5 mW per SRAM | VDD 1.83%, VSS 1.77% with 9 bumps per rail * | route-taps16-clean |
| Power on the workload | none | 50.90 mW * | route-taps16-clean |
| Cells | about 91,000 planned, 182,000 at most | 89,977 at synthesis, 95,193 routed | route-taps16-clean |
| Bench, coverage, mutants | every run passes, 100% lines and branches, the command's bars | 16 of 16, 100% and 100%, passed | route-taps16-clean |

The plan first estimated 50,000 cells, and the planned size was corrected to the 91,000 of the first synthesis at
TAPS = 16. runs/first_synthesis.rst gives the cause.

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
  with the port budgets resolved, an abstract LEF and Liberty views at SS and FF. `make handoff` adds the timing, IR
  and crossing reports of the sign-off run, and `make handoff-check` reads every view back (doc/integration.rst).
- `make signoff` rebuilds everything from an empty build folder: flow, closing ECO, hand-off views and feed points,
  then the `signoff` command and every own check (check-clocks at SS and FF, check-cells, report-sync-paths at SS and
  FF, test-scan). It fails if any of them fails and gathers the own checks' lines in runs/own-checks.txt.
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

- the specification, interface and design review (doc/), with R20 to R22 and the review of the routed lane (H1 to H5);
- the bit-exact reference model and its vectors, and the full RTL, frozen at 31b6518;
- the bench with the cases of every fixed weakness, all runs passing, coverage and mutants (run route-taps16-clean);
- constraints for modes func and scan, with the tap broadcast multicycle counted at the capturing end, and the
  synchronous path report (runs/sync-paths-ss.rst and -ff.rst) that fails on a false path, a multicycle path without
  an enable, a hold edge before the launching edge and a setup edge beyond the next launching edge;
- the flow from synthesis to GDS, with the SLVT clock tree and scan_en buffered at placement (run tree-taps16-slvt),
  and `make signoff` from an empty build folder;
- the hand-off views of run route-taps16-clean in views/, their read-back (run handoff-readback) and the integration
  notes (doc/integration.rst, whose figures are still those of run route-taps16-closure);
- the project's faults (tests/cases/faults): seven were seen caught in a fault run on the database of run
  route-taps16-closure. The two widened tap multicycle faults were not caught there, before the tap lines carried
  `-end` and before the path report held the setup edge to the launching period, and have not been run as faults
  since (the report rejects the widened pair as its test case multicycle_widened).

Open, each in signoff/pending with its figure:

- hold in mode scan at FF, -3.7 ps on 49 input paths from `ring_in_flit` into the request FIFO words;
- clk_half to clk_qtr at the macros, 31.3 ps at SS against 30 ps, one macro clock pin early;
- 391 violations left by the closing ECO's detailed routing after a second routing pass. The ECO now fails on any
  (commit 4dc580b), so the next `make signoff` stops there until the cause is fixed.

Also open, not in pending: the fault check has not been run on a full build of this flow; the Liberty views are 6 to
27 ps optimistic on port budgets against the flat block (run handoff-readback); and the flow's own scan-mode sessions
read the kit's clock gate Liberty, which disables the clock arc with scan_en high. Those sessions read +5.7 ps of scan
hold at FF where the command reads -3.7 ps, which is why the ECO left the 49 paths above unrepaired.
