# Purslane-EC lane

`purslane_lane` is one time-division duplex PAM4 lane with burst echo cancellation for a single-fiber access
transceiver, in ASAP7 at 1.0 GHz. Each clk_lane cycle it takes sixteen 8-bit ADC samples and sixteen transmit symbols,
replays the tail of the last transmit burst at the link's echo offset, subtracts a 16-tap echo estimate in sixteen
canceller slices, slices the result into PAM4 decisions, and retrains the taps by LMS over each burst's training
preamble. Per-link snapshots for 128 links sit in ten fakeram7_128x64 macros. Registers are reached over the chip's
register ring through Gray-pointer asynchronous FIFOs. The block is implemented flat.

<img src="runs/route-taps16-closure.png" width="480" alt="purslane_lane after detailed routing and the closing ECO">

The routed lane at TAPS = 16 (run route-taps16-closure): five macro pairs in rows on the north and south edges, the
canceller band between them, and columns at the west and east edges.

**Status: not signed off.** The sign-off run on the ECO database gives SIGNOFF PASS, with every check that the
`signoff` command makes met in modes func and scan at SS and FF. One of the project's own targets is missed: clk_lane
insertion delay is 353.0 ps against 350 ps. The figures below come from run route-taps16-closure unless another run is named. RTL freeze is
declared at commit bf589fb (the specification's section "RTL freeze").

## Targets and results

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Receive throughput | 16 symbols per cycle or more | 16 | bench `workload` |
| Transmit throughput | 16 symbols per cycle or more | 16 | bench `workload` |
| ADC sample to decision | 10 clk_lane cycles or fewer | 8 | bench `workload` |
| Transmit-in to DAC | 4 cycles or fewer | 3 | bench `workload` |
| Error register to canceller tap | 8 cycles or fewer | 6 | bench `workload` |
| Setup at SS (0.63 V, 100 C), 5% OCV, 3% uncertainty | slack 0 or more | +10.2 ps in mode func, +846 ps in mode scan | route-taps16-closure |
| Hold at SS and FF, 10 ps uncertainty | slack 0 or more | +5.5 ps at FF in both modes | route-taps16-closure |
| Insertion delay | 350 ps clk_lane, 420 ps divided | 353.0 ps (fail); 358.3 and 360.6 ps | route-taps16-closure |
| Skew within a domain | 80 ps | 40.2, 25.9 and 37.9 ps | route-taps16-closure |
| Skew clk_lane to divided clocks at crossing flops | 80 ps | 45.5 and 45.2 ps | route-taps16-closure |
| clk_half to clk_qtr at the save and restore registers | about 30 ps | 28.2 ps | route-taps16-closure |
| Macro clock pin to its input registers | 40 ps | 23.7 ps | route-taps16-closure |
| SLVT share | 35% of cells at most | 14.4% | route-taps16-closure |
| Outline | 2:1, long axis east-west, 54% starting utilization | 246.24 x 123.12 um, 54.5% | route-taps16-closure |
| Routing layers | signals on M1 to M7, M8 and M9 for the grid | signals to M7 (1,787 um on M7), supply pins on M9 | route-taps16-closure |
| Static IR drop | 3% per rail, 2.5 mW per SRAM | VDD 1.82%, VSS 1.74% with 9 bumps per rail | route-taps16-closure |
| Cells | about 50,000 planned, 100,000 at most | 91,072 at synthesis, 97,639 routed | route-taps16-closure |

The cell count is about twice the plan's estimate even at the smallest legal tap count. runs/first_synthesis.rst gives
the cause. Every open item stands in signoff/pending with its figure.

## Test command

```
make test
```

It runs the reference model's self-checks and `signoff run signoff/purslane_lane.toml --only
lock,design,bench,mutants,coverage`. It then runs the flow through global placement (`make flow-ci`), `signoff run
--early` on that placement, the floorplan and scan target check on a legalized copy, and the four-state reset
simulation in Icarus. CI (`.ci/run`) calls it. A clean clone of commit d84ba9a with an empty HOME took 17 minutes
with the flow on 8 threads.

Other targets:

- `make synth`, `make floorplan`, `make place`, `make cts`, `make route` and `make final` build the flow's stages.
  `make final` ends with the GDS, and `make place-report` times and maps the placement.
- `make eco` repairs the final database once more against its extracted parasitics, in both modes, and writes the
  result as the flow variant eco, with its own GDS. Sign-off, our own checks, the picture and the hand-off views read
  this variant.
- `make check-cells`, `make check-clocks` and `make report-sync-paths` run the project's own target checks on the
  final database. `make test-checks` shows each of them failing on its bad input.
- `make test-scan` shifts through all 16 chains of the final netlist, and `make picture` draws the layout.
- `make power-sources` writes the supply feed points, and `make model` regenerates tests/cases from the model.
- `make handoff` writes the hand-off views from the final database into build/handoff: GDS, netlist, SPEF, the SDC
  of both modes, an abstract LEF and Liberty timing views at SS and FF, each corner in a session of its own.
- `make signoff` builds everything, the closing ECO included, and runs the whole sign-off. On 8 cores the flow took
  2 h 54 min, the ECO about an hour and the sign-off command 27 minutes in run route-taps16-closure.

## Tools

The project needs:

- the machine's `signoff` command, which is the project's sign-off;
- OpenROAD-flow-scripts, with OpenROAD and Yosys (`read_slang`);
- Verilator, Icarus Verilog, KLayout and Python 3;
- Debian's `xvfb`, for `make picture`.

## What is closed and what is open

Closed:

- the specification, interface and design review (doc/), with the six cases R14 to R19 of the second reading;
- the bit-exact reference model and its vectors;
- the full RTL and the bench: 16 bench items pass, mutants are caught at 30 of 30 and 20 of 20, and lines and branches
  are 100% covered;
- constraints for modes func and scan;
- synthesis with clock gating, the floorplan derived from TAPS and the measured area, and the grid to M9;
- scan swap and 16 chains, with shift passing on the final netlist;
- placement, our own clock-tree hooks, a scan-mode hold step, routing with 0 router violations, fill and GDS;
- the closing ECO on the routed database (scan-mode hold chains, slew, setup and hold), with incremental routing;
- every check of the sign-off command on the ECO database: timing in both modes at SS and FF, slew and capacitance,
  IR drop, equivalence, gate-level simulation, LVS, DRC, crossings and power (49.80 mW on the workload);
- the clock targets of the project's own check apart from clk_lane insertion, the SLVT share, the outline and the
  synchronous path report;
- RTL freeze at commit bf589fb;
- the hand-off views and the CI checks, coverage included.

Open, each in signoff/pending with its figure:

- clk_lane insertion is 353.0 ps at SS against 350 ps. The latest registers are behind a functional clock gate group
  whose delay stages were set from placement estimates, and the latest ungated register reads 350.6 ps, so both the
  gate chain and the ungated tree need a clock step in the ECO. That step has not been written into the flow.
- The last run of the ECO was finished by hand after its script file was edited during the run, as the run record
  of route-taps16-closure says. A clean `make eco` has not been run since.
- The global-route repair of the base flow spends 50 minutes on 12 nets, rerouting after every buffer.
- The reference model lets a receive window see the transmit word of the same cycle, and the RTL does not. No MAC
  sequence within the contract shows the difference, and it is not tested.
