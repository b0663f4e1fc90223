# Purslane-EC lane

`purslane_lane` is one time-division duplex PAM4 lane with burst echo cancellation for a single-fiber access
transceiver, in ASAP7 at 1.0 GHz. Each clk_lane cycle it takes sixteen 8-bit ADC samples and sixteen transmit symbols,
replays the tail of the last transmit burst at the link's echo offset, subtracts a 16-tap echo estimate in sixteen
canceller slices, slices the result into PAM4 decisions, and retrains the taps by LMS over each burst's training
preamble. Per-link snapshots for 128 links sit in ten fakeram7_128x64 macros. Registers are reached over the chip's
register ring through Gray-pointer asynchronous FIFOs. The block is implemented flat.

<img src="runs/route-taps16-review.png" width="480" alt="purslane_lane after detailed routing">

The routed lane at TAPS = 16 (run route-taps16-review): five macro pairs in rows on the north and south edges, the
canceller band between them, and columns at the west and east edges.

**Status: not signed off.** The block is routed to GDS, and its whole sign-off run has not passed. The figures below
come from run route-taps16-review (RTL of commit 6648826) unless another run is named. RTL freeze is not declared:
setup at SS, scan-mode hold, slew and IR drop are still missed by small margins.

## Targets and results

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Receive throughput | 16 symbols per cycle or more | 16 | bench `workload` |
| Transmit throughput | 16 symbols per cycle or more | 16 | bench `workload` |
| ADC sample to decision | 10 clk_lane cycles or fewer | 8 | bench `workload` |
| Transmit-in to DAC | 4 cycles or fewer | 3 | bench `workload` |
| Error register to canceller tap | 8 cycles or fewer | 6 | bench `workload` |
| Setup at SS (0.63 V, 100 C), 5% OCV, 3% uncertainty | slack 0 or more | -60.9 ps in mode func, 15 endpoints (tail buffer replay fetch); mode scan met | route-taps16-review |
| Hold at FF, 10 ps uncertainty | slack 0 or more | met in mode func; -29.5 ps in mode scan, 9 endpoints | route-taps16-review |
| Insertion delay | 350 ps clk_lane, 420 ps divided | 360.0 ps (fail); 323.8 and 397.0 ps | route-taps16-review |
| Skew within a domain | 80 ps | 72.7, 22.5 ps; clk_qtr 82.6 ps (macro pins) | route-taps16-review |
| Skew clk_lane to divided clocks at crossing flops | 80 ps | 44.3 and 66.8 ps | route-taps16-review |
| SLVT share | 35% of cells at most | 14.1% | route-taps16-review |
| Outline | 2:1, long axis east-west, 54% starting utilization | 246.24 x 123.12 um, 53.9% | route-taps16-review |
| Routing layers | signals on M1 to M7, M8 and M9 for the grid | signals to M7 (1,288 um on M7), supply pins on M9 | route-taps16-review |
| Static IR drop | 3% per rail, 2.5 mW per SRAM | VDD 3.17%, VSS 3.05% with 9 bumps per rail | route-taps16-review |
| Cells | about 50,000 planned, 100,000 at most | 89,417 at synthesis, 100,154 routed | route-taps16-review |

The cell count is about twice the plan's estimate even at the smallest legal tap count. runs/first_synthesis.rst gives
the cause. Every open item stands in signoff/pending with its figure.

## Test command

```
make test
```

It runs the reference model's self-checks and `signoff run signoff/purslane_lane.toml --only
lock,design,bench,mutants,coverage`. It then runs the flow through global placement (`make flow-ci`), `signoff run
--early` on that placement, the floorplan and scan target check on a legalized copy, and the four-state reset
simulation in Icarus. CI (`.ci/run`) calls it. A clean clone with an empty HOME took 19 minutes with the flow on 8 threads.

Other targets:

- `make synth`, `make floorplan`, `make place`, `make cts`, `make route` and `make final` build the flow's stages.
  `make final` ends with the GDS, and `make place-report` times and maps the placement.
- `make eco` repairs the final database once more against its extracted parasitics, in both modes, and writes the
  result as the flow variant eco, with its own GDS. `signoff run signoff/purslane_lane.toml -D variant=eco` judges it.
- `make check-cells`, `make check-clocks` and `make report-sync-paths` run the project's own target checks on the
  final database. `make test-checks` shows each of them failing on its bad input.
- `make test-scan` shifts through all 16 chains of the final netlist, and `make picture` draws the layout.
- `make power-sources` writes the supply feed points, and `make model` regenerates tests/cases from the model.
- `make handoff` writes the hand-off views from the final database into build/handoff: GDS, netlist, SPEF, the SDC
  of both modes, an abstract LEF and Liberty timing views at SS and FF, each corner in a session of its own.
- `make signoff` builds everything and runs the whole sign-off, which takes about three hours on 8 cores.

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
- equivalence, gate-level simulation, LVS, DRC, crossings, power (49.74 mW on the workload) in the sign-off run;
- the hand-off views and the CI checks.

Open, each in signoff/pending with its figure:

- Setup at SS is missed by 60.9 ps on 15 endpoints of the tail buffer's replay fetch, which was met at global routing.
- Mode scan misses hold by 29.5 ps at FF on 9 endpoints (`scan_in[11]` and the FIFO Gray pointers into their
  synchronizers), which the scan-mode step repaired after the tree but routing moved back.
- 77 pins exceed the 320 ps slew limit at SS, nearly all loads of one net of 127 loads on a single BUFx10.
- Static IR drop is 3.17% on VDD and 3.05% on VSS at the last-good macros, against 3%.
- clk_lane insertion is 360.0 ps (limit 350), clk_qtr skew 82.6 ps (limit 80), clk_half to clk_qtr 95.7 ps at the save
  and restore registers (limit 30), and three macro clock pins trail their registers by up to 61.3 ps (limit 40).
- The routed cell count, 100,154 with 8,926 hold buffers, is 154 over the specification's ceiling.
- The routed run predates the divergence rule that compares the mean of the last four training updates with that of
  the first four. That change adds a four-deep history and a running sum (52 flip-flops) to the adapter, and has not
  been through the physical flow yet.
- The reference model lets a receive window see the transmit word of the same cycle, and the RTL does not. No MAC
  sequence within the contract shows the difference, and it is not tested.
