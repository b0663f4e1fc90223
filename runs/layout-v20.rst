Release 2.0: a new layout from the mended RTL
=============================================

.. image:: layout-v20.png

.. image:: layout-v20-spares.png

The lane laid out again from its RTL on 12-27, after four faults at the
ports needed RTL changes: the ring node did not report lane resets that met
a ring reset or its handshake, the FIFOs' lane halves ran on stale words
after a power-up at the minimum reset lengths, the two FIFO handshakes could
end apart after power-up, and a late burst that ended before its restore
landed left the restore for the next burst. A fourth ECO on release 1.3's
database would have needed the machinery of the fine step ECO for changed
registers in two clock domains, and would have made the one-command build
longer than a working day, so the fine step's patches went into the RTL and
the spare cells into the flow, and the whole lane was built once more. The
second picture marks the 40 clusters of spare cells.

What was run
------------

The mend was reviewed twice before the layout was started again (the design
review, section "Review of the port mend"), and the flow was restarted
from synthesis twice for it: once for the burst control change after the
documents' writer found a second restore left pending, once for the
lane reset flag of finding R-P1. A third start stopped in the tree stage,
because ORFS clears ``MACRO_ROWS_HALO_X`` after the floorplan and the spare
placement read it; the halo now reaches it under a name of its own.
Then, in one build folder:

====================================================  ==========
Stage                                                 Time
====================================================  ==========
Synthesis to detailed placement                       17 min
Clock tree with the spare cells                       9 min
Global routing                                        8 min
Detailed routing, one session                         55 min
Fill, report, GDS                                     7 min
Closing ECO (``make eco``), routing in one session    49 min
``make signoff-views`` (both modes), feed points      10 min
``signoff run --record -j 8``, killed in faults       42 min
``signoff run --record -j 4``                          1 h 49 min
====================================================  ==========

The spare cells at the end of the tree stage::

    spares: 40 clusters, the farthest spare 5.13 um from its centre
    spares: 40 clusters, 280 tie nets
    spares: 1760 cells added

Global routing ended with no overflow (30.96% of the resources used), and
detailed routing went from 29,467 violations to none in its stubborn-tiles
iteration, with a peak of 33.1 GB::

    [INFO DRT-0199]   Number of violations = 29467.
    [INFO DRT-0199]   Number of violations = 4049.
    [INFO DRT-0199]   Number of violations = 2822.
    [INFO DRT-0199]   Number of violations = 49.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 10:01:48, elapsed time = 00:55:27, memory = 27307.10 (MB), peak = 33130.99 (MB)

The closing ECO found three scan-mode rounds of hold endpoints and repaired
setup in mode func by sizing, and its detailed routing converged in one
session, with no DRT-1231 stop::

    eco: before, setup -5.5 ps (-14.1 ps in all), hold 4.7 ps, 3 slew, 0 capacitance misses, 98746 cells
    eco: 227 delay cells on 227 scan-mode hold endpoints
    eco: after setup repair, setup 10.9 ps (0.0 ps in all), hold 4.7 ps, 0 slew, 0 capacitance misses, 98980 cells
    eco: after hold repair, setup 10.9 ps (0.0 ps in all), hold 8.1 ps, 0 slew, 0 capacitance misses, 98981 cells
    eco: 243 cells moved or changed, wires taken off 480 nets
    [INFO DRT-0199]   Number of violations = 1351.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 04:55:14, elapsed time = 00:28:21, memory = 30290.80 (MB), peak = 33990.83 (MB)

Sign-off
--------

The first ``signoff run signoff/purslane_lane.toml --record -j 8`` failed
``crossings`` on two names of the configuration's list that matched nothing
in the new synthesis::

    fail synchroniser/lane_recovering: request_fifo.read_binary[2], response_fifo.read_binary[2]: matches no crossing that an earlier entry has not taken

The earlier synthesis merged the top bit of every binary pointer with its
Gray twin, and the crossing list named the merged register. This one keeps
each read pointer's top Gray bit as a register of its own
(``request_fifo.read_gray[2]``), so only the write pointers merge. The two
names were taken out of the list, ``--only crossings`` then passed 6 of 6,
and the run was stopped and started again.

The second ``--record`` run, at ``-j 8``, passed 29 checks (lock, rebuilt 9
of 9 with both modes' views, placement, size, structure, grid, design,
crossings, LVS, electrical, parasitics, slack 36 of 36, corners, equivalence,
macros, power, constrained, clocks, exceptions, SDC, coverage, bench 16 of 16,
routing, IR, DRC, gatesim 24 of 24, mutants, RTL and goals), with frozen,
antenna and levels not applicable. Its fault check then lost a bench compile
to the kernel's out-of-memory killer (a ``cc1plus`` of 7.7 GB among eight),
and the whole run was killed with it, so it wrote neither verdict, report nor
record::

    Out of memory: Killed process 24399 (cc1plus) total-vm:8200052kB, anon-rss:7728356kB

The fault check had run at ``-j 4`` in every earlier sign-off, and the README
lists ``-j 4`` to 6 as its limit. The run at ``-j 4`` (13:52 to 15:41 UTC)
then passed the same 29 checks and failed only the two spare faults::

    ERROR faults       13 of 15 items passed, 2338 s
            error spare_open_input: the command fails without the fault: make: *** [Makefile:581: check-spares] Error 1
            error spare_flop_clocked: the command fails without the fault: make: *** [Makefile:581: check-spares] Error 1
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL purslane_lane (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

A fault must turn a passing command into a failing one, and ``make
check-spares`` fails on the clean database for the two misplaced spares
below. Both items went into signoff/pending after the run, with that reason;
the run was not made again with them. Its figures:

==============================  ===========
Figure                          layout-v20
==============================  ===========
Setup, func SS                  +2.8 ps
Setup, scan SS                  +855.3 ps *
Hold, func FF                   +8.1 ps
Hold, func SS                   +15.4 ps
Hold, scan FF                   +3.7 ps *
IR drop, VDD / VSS (TT, 0.7 V)  1.83% / 1.77% *
Power on the workload           50.91 mW *
Wire length                     732,360 um
Cells at synthesis (sign-off)   90,846
==============================  ===========

Figures marked * rest on the typical-only view of fakeram7_128x64.

The mutant check passed its bars (96.7% of all drawn and 90.0% in control
logic caught by the design's own bench) with three survivors in the reset
handshake::

    survivor 21 (all): rtl/async_fifo.sv:219: response_fifo.read_gray_seen[0] inverted in 'write_gray == {~read_gray_seen[ADDR_W:ADDR_W-1], read_gray_seen[ADDR_W-2:0]}', in the logic of resp
    survivor 91 (control): rtl/async_fifo.sv:156: request_fifo.acknowledge_sync.q inverted as the condition of 'lane_state_next = RUN;', in the logic of request_fifo.lane_state_next
    survivor 95 (control): rtl/async_fifo.sv:176: request_fifo.flush_count[3] stuck at 1 (Yosys's $dff, pin Q, bit 3 of 4)

Survivor 95 shortens the flush wait after a lane reset to 4 clk_qtr cycles,
which matters only from a stale power-up state, and the bench starts from
reset. The power-up test passed that variant too (5,616 of 5,616 starts). It
then gained two constructed starts per FIFO whose stale ring-side flops make
the acknowledge rise at the second or third clk_ring edge, and a watch on
each FIFO. On the three variants it now fails 1,327, 5,632 and 4,613 of 5,632
starts, and on the RTL none. Only survivor 95 changes the lane's pins, by
letting the node come up up to 100 ns early, so the test catches 91 and 21
from inside the FIFOs: 91 lets the lane half run while the ring half still
zeroes, and 21 sets full at three entries, where no more than four responses
can wait.

Own checks
----------

Run one by one on the signed database before the sign-off run's report
existed (``make own-checks``, which also copies that report beside the views
and reads the views back, waits for it):

==========================  ======  ==============================================
Check                       Result  Figures
==========================  ======  ==============================================
``make check-clocks``       FAIL    SS: latency 324.7 / 293.4 / 297.7 ps, skew
                                    76.3 / 19.0 / 38.5 ps, crossings 31.7 and
                                    37.8 ps, clk_half to clk_qtr 33.7 ps (limit
                                    30), macros 38.5 ps. FF passes (19.2 ps).
``make check-cells``        PASS    SLVT 14.3%, 54.5% at the floorplan, 2.000:1
``make report-sync-paths``  PASS    14 crossings, 2 exceptions, each multicycle
                                    tied to copy_en; worst setup 2.8 ps at SS
``make test-scan``          PASS    16 of 16 chains traced and shifted
``make test-checks``        PASS    every bad input fails as it must
``make check-spares``       FAIL    spare places; the other 13 items pass
``make test-spares-check``  PASS    open input, clocked flop, open clock
==========================  ======  ==============================================

``make own-checks`` after the sign-off run then passed 7 of 9
(runs/own-checks.txt): the sign-off reports beside the views, check-cells,
report-sync-paths, test-scan, test-checks, handoff-check (the views read back
under the wrapper, runs/handoff-wrapper.txt) and test-spares-check passed, and
check-clocks and check-spares failed as above.

Two targets of the project's own are missed and stand in signoff/pending:

* ``make check-clocks`` at SS: clk_half and clk_qtr at the save and restore
  registers are 33.7 ps apart against the plan's 30 ps (19.2 ps at FF)::

      FAIL crossing clk_half clk_qtr: 307 clk_half and 300 clk_qtr registers, widest 33.7 ps (limit 30), adapter.tap[220]$_SDFFE_PP0P_ at 292.9 and snapshots.g_pair[0].u_last_good.u_macro at 259.2 ps

  The tree stage balances the middles of the two sets (step 6 of the
  specification's clock tree, centred at 331.1 and 334.1 ps in the tree
  stage's estimate), while step 5 sets each macro clock pin at its earliest
  input register, so the widest pair is an early macro pin against a late
  adaptation tap. Release 1.3's tree gave 28.0 ps from the same steps. The
  fix balances the extremes or moves the macro pins toward the middle of
  their registers, in a new layout or a clock ECO.
* ``make check-spares``: two spares of cluster 5_3_0 lie up to 0.7 um south
  of their own tile::

      FAIL spare places: 2 spares outside their own tile spare_5_3_0_or3x1_0 spare_5_3_0_or3x1_1

  The plan moves a centre below the north macro row to y = 94.0 um, 2.7 um
  above the tile line at 91.26 um, and the cluster spreads 5.1 um around
  its centre when it is legalized in the tree stage (4.2 um in release 1.3's
  ECO, where it passed). The fix legalizes each cluster inside its tile or
  moves that band centre north, in the next layout. Every other spare check
  passed, the reach per unit included (27.2 to 37.3 um against 40 um).

The replay of ``make check-spares`` is new: it builds the fanout-free input
cones of the twelve registers that the fine step changed (69 cells in this
database) from the spares within 45 um. Its first run left one OA33 without
a spare kind or recipe, and the specification's recipe table gained OA33 from
two OR3 and an AND2, after which it built all 69 from 77 spares.

Against release 1.3
-------------------

==============================  ==============  ===============
Figure                          spares-v13      layout-v20
==============================  ==============  ===============
Cells at synthesis              90,701          90,856
Cells routed (with spares)      97,563          98,981
Utilization with every cell     57.4%           57.9%
clk_lane latency, SS            309.1 ps        324.7 ps
clk_lane skew, SS               74.3 ps         76.3 ps
clk_half to clk_qtr, SS         28.0 ps         33.7 ps
Macro pin to input registers    30.8 ps         38.5 ps
SLVT share                      14.7%           14.3%
Worst setup, func SS (own       10.1 ps         2.8 ps
report, clk_lane)
Spare reach, worst unit         35.9 um         37.3 um
==============================  ==============  ===============

The new lane has 155 more cells at synthesis, the recovery level, its
synchronizer, the flush counters, the two refusal flags and the claim flag
among them, and 1,418 more routed. The closing ECO's setup repair left
10.9 ps in its own session, which the routed database's extraction brings to
2.8 ps on the worst clk_lane path in our report; release 1.3 kept 10.1 ps.

Not run
-------

* One ``make signoff`` from an empty build folder with a ``--release`` run
  inside: the stages above ran one after another in this session, started by
  hand, and the sign-off run was a ``--record`` run.
* The closing ECO's DRT-1231 restart did not occur here, so this run shows
  nothing about its cause.
