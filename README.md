# Purslane-EC lane

`purslane_lane` is one time-division duplex PAM4 lane with burst echo cancellation for a single-fiber access
transceiver, in ASAP7 at 1.0 GHz. Each clk_lane cycle it takes sixteen 8-bit ADC samples and sixteen transmit symbols,
replays the tail of the last transmit burst at the link's echo offset, subtracts a 16-tap echo estimate in sixteen
canceller slices, slices the result into PAM4 decisions, and retrains the taps by LMS over each burst's training
preamble. Per-link snapshots for 128 links sit in ten fakeram7_128x64 macros. Registers are reached over the chip's
register ring through Gray-pointer asynchronous FIFOs. The block is implemented flat.

<img src="runs/place-taps16.png" width="480" alt="purslane_lane after detailed placement">

Placement at TAPS = 16 (run place-taps16): the band of canceller logic between the two macro rows, five macro pairs
with blocked channels, columns at the west and east edges.

**Status: not signed off.** The design is placed, not yet routed. The figures below come from commit 61422e9 (RTL)
and the runs named. RTL freeze is not declared.

## Targets and results

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Receive throughput | 16 symbols per cycle or more | 16 | bench `workload` (signoff `--only design,bench`) |
| Transmit throughput | 16 symbols per cycle or more | 16 | bench `workload` |
| ADC sample to decision | 10 clk_lane cycles or fewer | 7 | bench `workload` |
| Transmit-in to DAC | 4 cycles or fewer | 3 | bench `workload` |
| Error register to canceller tap | 8 cycles or fewer | 6 | bench `workload` (model latency whose decisions match exactly) |
| Setup at SS (0.63 V, 100 C), 5% OCV, 3% uncertainty | slack 0 or more | clk_lane -47.4 ps, clk_half +115.9, clk_qtr +124.8 (placed, ideal clocks) | place-taps16-dcfix-repair |
| Hold at FF, 10 ps uncertainty | slack 0 or more | +0.1 ps with ideal clocks (before the DC change) | place-taps16-repair |
| Insertion delay, skew | 350 / 420 ps, 80 ps | not measured (no clock tree yet) | |
| SLVT share | 35% of cells at most | 13.6% | place-taps16-repair |
| Outline | 2:1, long axis east-west, 54% starting utilization | 241.92 x 120.96 um, 55.0% | CI check on flow-ci |
| Routing layers | signals on M1 to M7, M8 and M9 for the grid | MAX_ROUTING_LAYER M7, supply pins on M9 | CI check on flow-ci |
| Static IR drop | 3% per rail, 2.5 mW per SRAM | not measured (no routed database) | |
| Cells | about 50,000 planned, 100,000 at most | 98,411 at synthesis, 89,136 placed | first_synthesis, place-taps16-repair |

The cell count is about twice the plan's estimate even at the smallest legal tap count; runs/first_synthesis.rst gives
the cause. Every open item stands in signoff/pending with its figure.

## Test command

```
make test
```

It runs the reference model's self-checks, `signoff run signoff/purslane_lane.toml --only lock,design,bench,mutants`,
the flow through global placement (`make flow-ci`), `signoff run --early` on that placement, the floorplan and scan
target check on a legalized copy, and the four-state reset simulation in Icarus. CI (`.ci/run`) calls it; it takes
about 15 minutes on 8 cores.

Other targets: `make synth`, `make floorplan`, `make place` (with the region report), `make test-scan` (shift through
all 16 chains on the placed netlist), `make model` (regenerates tests/cases from the model), `make signoff` (the whole
sign-off run; it needs a routed database, which the flow does not build yet).

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and
Yosys (`read_slang`), Verilator, Icarus Verilog, KLayout and Python 3. The layout pictures were drawn with OpenROAD's
GUI under Xvfb, which no project file installs.

## What is closed and what is open

Closed: specification, interface and design review (doc/), the bit-exact reference model and its vectors, the full
RTL, the bench (twelve runs, all passing; mutants pass their bars), constraints for modes func and scan, synthesis with
clock gating, the floorplan derived from TAPS and the measured area, the grid to M9, scan swap and 16 chains, global
and detailed placement, and the CI checks.

Open:

- clk_lane misses setup by 47.4 ps after placement (canceller stage B and the DC accumulator).
- No clock tree, routing, GDS or whole sign-off run yet; no insertion delay, skew, IR drop, DRC or LVS figure.
- Three mutants survive: the response FIFO's full flag (cannot fill with four outstanding requests), the host link
  register's load condition and one state of the FIFO reset handshake. The last two need targeted tests.
- The reference model lets a receive window see the transmit word of the same cycle and the RTL does not; no MAC
  sequence within the contract shows the difference, and it is not tested.
- Review findings R11 and R13 have no bench run yet (see doc/design_review.rst).
- Hold repair of the scan shift paths is not set up in the flow.
