Clean sign-off run on the new clock tree
========================================

``make signoff NUM_CORES=12 SIGNOFF_ARGS="--record -j 8"`` in a fresh clone
of commit 7e81138, with an empty folder behind the build/ link and no
uncommitted change. The commit holds the RTL frozen at 31b6518 (reset nack
and divergence margin), the tap broadcast lines with ``-end``, the SLVT clock
tree with the pin buffer and the new gate group window, scan_en buffered at
placement, and the ``make signoff`` target that runs the flow, the closing
ECO, the feed points, the command and every own check. Its ``make signoff``
does not yet build the hand-off views, which came later (commit 0a33c93).

A first attempt on the same commit was killed by the kernel in detailed
routing (``Command terminated by signal 9``, 24.7 GB at 50% of the first
iteration) while a CI run and two report sessions ran beside it. The run
was started again from an empty folder with nothing else running, and
everything below is from that second run.

Result: **SIGNOFF FAIL**, 27 checks passed and one failed (slack), and the
own checks fail on one figure. The block is not signed off.

Flow
----

==========================  ============  ==========================
Stage                       Time          run route-taps16-closure
==========================  ============  ==========================
Synthesis                   3 min 38 s    2 min 55 s
Floorplan and placement     12 min        8 min
Clock tree                  7 min 36 s    7 min 20 s
Global routing              6 min 26 s    59 min 57 s
Detailed routing            47 min 28 s   87 min (8 threads)
Whole base flow             1 h 24 min    2 h 54 min
Closing ECO                 56 min        about 1 h
Sign-off command (-j 8)     36 min        27 min
==========================  ============  ==========================

Synthesis gave 89,977 cells. Placement buffered scan_en with the rest of
the repair (447 buffers on 19 nets), and the repair after global routing
then found 15 slew misses and put 23 buffers on 15 nets in 40 s. Detailed
routing converged in 7 iterations (29,033, 3,861, 2,463, 48, 9, 9, 0) to
715,653 um of wire, 1,523 um of it on M7, at 34.3 GB.

The base variant met setup before the ECO (+4.4 ps at SS), and the ECO
found::

    eco: before, setup 4.4 ps (0.0 ps in all), hold -1.1 ps, 55 slew, 0 capacitance misses, 94925 cells
    eco: 258 delay cells on 244 scan-mode hold endpoints
    eco: after hold repair, setup 10.3 ps (0.0 ps in all), hold 5.2 ps, 0 slew, 0 capacitance misses, 95193 cells

The scan-mode session found 200 endpoints within 5 ps of a hold miss (15 in
run route-taps16-closure), the worst -18.5 ps, most of them FIFO words and
request records in the ring domain. The faster SLVT trees moved the ring
tree and the lane trees apart in mode scan, where both run from the
``clk_lane`` pin.

The ECO's detailed routing did not converge. Its first pass stopped on a pin
without an access point (DRT-1231 on ``tail.fetch[3].bank_data[190]/D``), and
the second pass, started after the script took that net's wires off, stayed
at 391 violations from its seventh iteration to its 64th (361 metal spacing,
9 shorts), mostly on M1 and M2 at the west edge of SLVT BUFx12 clock buffers
against the supply rails. No cell had moved: the ECO only added its cells in
free sites. The script went on to fill and GDS, so the ECO now fails when
the router leaves a violation (commit 4dc580b, seen failing on this run's
report: "391 routing violations left"). The sign-off command's routing and
DRC checks passed on this database, so the markers are the router's own, but
they stand open until a run routes without them. The first suspect is the
second routing pass in one session after the router stopped, since the
first pass was converging (1,309 then 410) as in run route-taps16-closure.

Sign-off
--------

::

    FAIL  slack        35 of 36 items passed, 220 s
            fail hold/scan/FF: -0.003712 ns (at least 0), ring_in_flit[7] to request_fifo.storage[2][7]$_DFFE_PP_/D; 49 of 17314 endpoints miss, by 0.07661 ns in all
    SIGNOFF FAIL purslane_lane (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, placement, size, structure, grid, design,
crossings, parasitics, electrical, corners, lvs, equiv, bench (16 of 16),
coverage (100% of lines and branches), clocks, constrained, exceptions, sdc,
macros, power (50.90 mW), routing, drc, gatesim, ir (VDD 1.83%, VSS 1.77%),
mutants, rtl and goals (die area 30,317 um2 against 30,600 um2).

==========================  ==========================  ==========================
Figure                      route-taps16-closure        route-taps16-clean
==========================  ==========================  ==========================
Setup, func SS              +10.2 ps                    +9.7 ps
Hold, func FF               +5.5 ps                     +4.6 ps
Hold, scan FF               +5.5 ps                     -3.7 ps, 49 endpoints
Setup, scan SS              +846 ps                     +797 ps
Power                       49.80 mW                    50.90 mW
IR drop VDD, VSS            1.82%, 1.74%                1.83%, 1.77%
Wire                        742,038 um                  717,849 um
Cells at synthesis          91,072                      89,977
==========================  ==========================  ==========================

The tap broadcast, now checked at the launching edge and repaired against
the corrected lines, holds by +105.9 ps at SS and +31.2 ps at FF on its 960
endpoints (runs/sync-paths-ss.rst and -ff.rst of this run).

The scan-mode misses are input paths from ``ring_in_flit`` to the request
FIFO words at FF, which the ECO's scan-mode session had lifted to about
+6 ps. Timing and power figures that involve the macros rest on the
typical-only SRAM view and are estimates.

Own checks
----------

From runs/own-checks.txt of this run, at SS (FF in brackets):

======================================  ==============  ==============  =========
Figure                                  closure         clean           Limit
======================================  ==============  ==============  =========
clk_lane latest register                353.0           307.9 (209.3)   350
clk_half, clk_qtr latest register       358.3, 360.6    289.9, 302.7    420
Skew clk_lane, clk_half, clk_qtr        40.2, 25.9,     72.1, 22.2,     80
                                        37.9            45.0
Crossing clk_lane to clk_half, clk_qtr  45.5, 45.2      40.2, 29.0      80
clk_half to clk_qtr at the macros       28.2            31.3 (25.8)     30
Macro pin to input register             23.7            28.1 (21.0)     40
SLVT share                              14.4%           15.0%           35%
Starting utilization                    54.5%           54.1%           54 +- 2
======================================  ==============  ==============  =========

clk_lane insertion is now 42 ps under its limit and 22 ps under the 330 ps
aimed at. The clk_half to clk_qtr figure misses by 1.3 ps at SS: the clock
pin of ``snapshots.g_pair[4].u_last_good`` arrives at 257.7 ps, 31.3 ps before
``adapter.tap[171]`` at 289.0 ps. At the tree stage that macro was fed from
the quarter tree root with no delay stage and read 321.7 ps against input
registers at 335.4 to 342.5 ps, so the macro feed choice leaves it early and
the divided-clock balance, which centres the two sets, does not see one
early macro. The clk_lane skew grew to 72.1 ps, because the earliest
register (``tail.fetch[2].bank_data[194]``, 235.8 ps) is ungated and near
the pin while the latest sits behind a gate group in stages of 17 ps.

Open after this run
-------------------

- Scan-mode hold at FF, -3.7 ps on 49 input paths into the request FIFO.
- clk_half to clk_qtr at the macros, 31.3 ps at SS against 30 ps.
- 391 router violations left by the ECO's detailed routing.

Not run: ``make handoff`` and ``make handoff-check`` on this database, and
the fault check, which this commit does not list.
