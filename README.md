# Purslane-EC lane

`purslane_lane` is one time-division duplex PAM4 lane with burst echo cancellation for a single-fiber access
transceiver, in ASAP7 at 1.0 GHz. Each clk_lane cycle it takes sixteen 8-bit ADC samples and sixteen transmit symbols,
replays the tail of the last transmit burst at the link's echo offset, subtracts a 16-tap echo estimate in sixteen
canceller slices, slices the result into PAM4 decisions, and retrains the taps by LMS over each burst's training
preamble. Per-link snapshots for 128 links sit in ten fakeram7_128x64 macros. Registers are reached over the chip's
register ring through Gray-pointer asynchronous FIFOs. The block is implemented flat.

<img src="runs/route-taps16-fix.png" width="480" alt="purslane_lane after detailed routing">

The routed lane at TAPS = 16 (run route-taps16-fix): five macro pairs in rows on the north and south edges, the
canceller band between them, and columns at the west and east edges.

**Status: not signed off.** The block is routed to GDS, and its whole sign-off runs have not passed. The figures below
come from run route-taps16-fix (RTL of commit df2d1cc, clock-tree hook of d6d00bf) unless another run is named. RTL
freeze is not declared, because the canceller's new third stage, added for setup at SS, has not been through the flow
yet.

## Targets and results

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Receive throughput | 16 symbols per cycle or more | 16 | bench `workload` |
| Transmit throughput | 16 symbols per cycle or more | 16 | bench `workload` |
| ADC sample to decision | 10 clk_lane cycles or fewer | 8 | bench `workload` |
| Transmit-in to DAC | 4 cycles or fewer | 3 | bench `workload` |
| Error register to canceller tap | 8 cycles or fewer | 6 | bench `workload` |
| Setup at SS (0.63 V, 100 C), 5% OCV, 3% uncertainty | slack 0 or more | -101.1 ps in mode func (69 endpoints, canceller stage B); -4.0 ps placed with stage C | route-taps16-fix, place-taps16-stagec |
| Hold at FF, 10 ps uncertainty | slack 0 or more | met in mode func; -59.5 ps in mode scan (asynchronous crossings) | route-taps16-fix |
| Insertion delay | 350 ps clk_lane, 420 ps divided | 343.3 ps; 300.5 and 383.6 ps | route-taps16-fix |
| Skew within a domain | 80 ps | 67.6, 23.5 ps; clk_qtr 108.8 ps (macro pins) | route-taps16-fix |
| Skew clk_lane to divided clocks at crossing flops | 80 ps | 52.4 and 60.5 ps | route-taps16-fix |
| SLVT share | 35% of cells at most | 16.5% | route-taps16-fix |
| Outline | 2:1, long axis east-west, 54% starting utilization | 241.92 x 120.96 um, 55.0% | route-taps16 |
| Routing layers | signals on M1 to M7, M8 and M9 for the grid | signals to M7 (1,824 um on M7), supply pins on M9 | route-taps16 |
| Static IR drop | 3% per rail, 2.5 mW per SRAM | VDD 13.9%, VSS 8.1% with five feed points per rail | route-taps16-fix |
| Cells | about 50,000 planned, 100,000 at most | 88,423 at synthesis, 97,841 routed | route-taps16-fix |

The cell count is about twice the plan's estimate even at the smallest legal tap count. runs/first_synthesis.rst gives
the cause. Every open item stands in signoff/pending with its figure.

## Test command

```
make test
```

It runs the reference model's self-checks and `signoff run signoff/purslane_lane.toml --only
lock,design,bench,mutants,coverage`. It then runs the flow through global placement (`make flow-ci`), `signoff run
--early` on that placement, the floorplan and scan target check on a legalized copy, and the four-state reset
simulation in Icarus. CI (`.ci/run`) calls it. A clean clone with an empty HOME took 13.5 minutes on 4 cores.

Other targets:

- `make synth`, `make floorplan`, `make place`, `make cts`, `make route` and `make final` build the flow's stages.
  `make final` ends with the GDS, and `make place-report` times and maps the placement.
- `make check-cells`, `make check-clocks` and `make report-sync-paths` run the project's own target checks on the
  final database. `make test-checks` shows each of them failing on its bad input.
- `make test-scan` shifts through all 16 chains of the final netlist, and `make picture` draws the layout.
- `make power-sources` writes the supply feed points, and `make model` regenerates tests/cases from the model.
- `make signoff` builds everything and runs the whole sign-off, which takes about three hours on 8 cores.

## Tools

The project needs:

- the machine's `signoff` command, which is the project's sign-off;
- OpenROAD-flow-scripts, with OpenROAD and Yosys (`read_slang`);
- Verilator, Icarus Verilog, KLayout and Python 3;
- Debian's `xvfb`, for `make picture`.

## What is closed and what is open

Closed:

- the specification, interface and design review (doc/);
- the bit-exact reference model and its vectors;
- the full RTL and the bench: 16 bench items pass, mutants are caught at 28 of 30 and 20 of 20, and lines and branches
  are 100% covered;
- constraints for modes func and scan;
- synthesis with clock gating, the floorplan derived from TAPS and the measured area, and the grid to M9;
- scan swap and 16 chains, with shift passing on the final netlist;
- placement, our own clock-tree hooks, routing with 0 router violations, fill and GDS;
- the CI checks.

Open:

- Setup at SS missed by 96.1 ps in the canceller's stage B. Stage C now takes the final add from stage B, on one of
  the plan's spare receive cycles (receive latency 8, with the model and vectors following). After placement with
  ideal clocks clk_lane is at -4.0 ps, against -47.4 ps before, and the DC accumulator is the worst path (run
  place-taps16-stagec). The clock tree and routing have not been run on it.
- Static IR drop is 13.9% on VDD and 8.1% on VSS at a south-row macro, against 3%. The grid needs more feed points
  or wider straps over the macro rows.
- Mode scan misses hold on the paths that mode func treats as asynchronous (ring ports, FIFO pointers), because the
  flow repairs hold in mode func only.
- 55 pins exceed the 320 ps slew limit at SS (`tail.tx_data_s1`, the divider gates' SE).
- The FIFO request level into its synchronizer now leaves a state bit of its own (`lane_state[2]`) instead of a
  decode of three bits. The crossing check judges it again on the next netlist.
- The macro clock pins trail their input registers by up to 97.5 ps (limit 40), and clk_half and clk_qtr differ by
  101.7 ps at the save and restore registers (limit 30).
- One scan chain ends on a request FIFO word that drives `scan_out[6]`, which the crossing check flags in mode func.
- The hand-off views (LEF, Liberty) are not written yet.
- One mutant survives: the response FIFO's full flag, which four outstanding requests cannot reach.
- The reference model lets a receive window see the transmit word of the same cycle, and the RTL does not. No MAC
  sequence within the contract shows the difference, and it is not tested.
