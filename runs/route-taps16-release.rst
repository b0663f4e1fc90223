Release 1.0: chains at their pins, SIGNOFF PASS
===============================================

The release build of the lane at TAPS = 16. It reuses the base flow of run
route-taps16-scanlib and rebuilds the closing ECO and everything after it.

How it was built
----------------

- The base flow (synthesis to the routed and finished base variant) is the
  one that ``make signoff`` built from an empty build folder on commit
  0b45cfb in run route-taps16-scanlib. It was copied with its dates into a
  new build folder behind a fresh clone of commit f18b9a7. Between 0b45cfb
  and f18b9a7 no input of the base flow changes (``git diff --stat``: the
  ECO's chain scripts, the hand-off SDC and read-back scripts, documents,
  run records and views), so ``make`` ran none of its stages again.
- ``make signoff NUM_CORES=12 SIGNOFF_ARGS="--record -j 12"`` on f18b9a7 ran
  the closing ECO again, since its input digest had changed. It stopped in
  ``make handoff-views`` on a fault of the new scan-mode hand-off session
  (ORFS's Liberty reader unsets the variable ``corner``). It was started
  again on 5d777a7, which fixes that session. The ECO did not run again
  (``eco.done`` and the same input digest). The hand-off views, the feed
  points, the command with ``--record`` and every own check then ran. The
  clone was moved to 2ed83b7 before the command started, which only adds the
  files that the fault ``widen_tap_multicycle`` needs.
- ``signoff run signoff/purslane_lane.toml --release -j 6`` ran in the same
  build on commit d9a926e. That commit adds the Liberty views of this build
  (be334a9) and the record of this run.

Not done: one ``make signoff`` of the release commit from an empty build
folder. The base flow of this build was made on 0b45cfb, and the ECO and
everything after it on f18b9a7 and 5d777a7.

Closing ECO
-----------

::

    eco_scan: round 1, 178 endpoints under 10.0 ps of hold in mode scan
    eco_scan: round 2, 9 endpoints under 10.0 ps of hold in mode scan
    eco: before, setup -0.4 ps (-0.4 ps in all), hold 2.1 ps, 2 slew, 0 capacitance misses, 95496 cells
    eco: 187 delay cells on 187 scan-mode hold endpoints
    eco: after hold repair, setup 11.6 ps (0.0 ps in all), hold 5.9 ps, 0 slew, 0 capacitance misses, 95690 cells
    eco: 207 cells moved or changed, wires taken off 434 nets

As in run route-taps16-scanlib, the first detailed routing session stopped
on ``DRT-1231`` at ``tail.fetch[2].bank_data[27]/SI`` (net ``net14780``,
kept routed by the ECO), in its third iteration. The second session, with
that net's wires off, converged to 0 violations (859, 395, 384, 3, 0). The
ECO took 55 minutes: chain trial 1 min 36 s, repair and global routing
2 min 34 s, and the two routing sessions 21 and 23 minutes.

Record run
----------

``signoff run --record -j 12`` on the ECO database::

    FAIL  rebuilt      1 of 3 items passed
            fail views/purslane_lane_ss.lib: 29 entries differ from build/handoff/purslane_lane_ss.lib
            fail views/purslane_lane_ff.lib: 20 entries differ from build/handoff/purslane_lane_ff.lib
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    FAIL  faults       8 of 9 items passed
            fail copy_after_enable: ... c++: fatal error: Killed signal terminated program cc1plus
    SIGNOFF FAIL purslane_lane (not signed off): 28 passed; failed: rebuilt, faults

The views in views/ were those of run route-taps16-scanlib. The chains now
at their pins moved 20 to 29 port constraint entries by up to 2 ps, and the
new views were committed (be334a9). The compiler of the copy_after_enable
bench was killed for memory with nothing else running on the machine, so
``-j 12`` runs too many compiles at once. The fault was caught in run
route-taps16-scanlib. The release run uses ``-j 6``.

==========================  =====================  =====================
Figure                      route-taps16-scanlib   route-taps16-release
==========================  =====================  =====================
Setup, func SS              +11.0 ps               +11.1 ps
Hold, func FF               +5.3 ps                +5.5 ps
Hold, func SS               +11.0 ps               +11.0 ps
Hold, scan FF               +1.3 ps                +1.3 ps
Setup, scan SS              +784 ps                +784 ps
Worst slew, any corner      0.327 ns at SS (fail)  0.312 ns at FF
Power (typical SRAM) *      50.91 mW               50.91 mW
IR drop VDD, VSS *          1.83%, 1.77%           1.83%, 1.77%
Wire                        717,456 um             717,126 um, 1,130 um on M7
Routed cells                95,690                 95,690
Die area                    30,317 um2             30,317 um2
==========================  =====================  =====================

Figures marked * rest on the typical-only Liberty view of fakeram7_128x64.
The bench (12 runs and both checker benches), coverage (100% of 723 lines
and 286 branches), mutants (30 of 30, control 20 of 20), gate-level
simulation (24 items), equivalence, LVS, DRC, routing, crossings, IR and
power passed. Of the faults, widen_tap_multicycle is now caught (``FAIL
exceptions``), and so are binary_write_pointer (crossings), copy_en_other_phase,
dc_wraps, copy_without_enable, last_good_without_quality, count_wraps
(bench) and widen_tap_setup (slack, -888 ps of hold on the tap copies).

Own checks
----------

All pass (runs/own-checks.txt, written by this ``make signoff`` on 5d777a7).
At SS, FF in brackets: clk_lane latest register 309.0 (209.6) ps, clk_half
291.7, clk_qtr 304.4; skew 74.3, 23.4 and 42.2 ps; crossings 40.2 and 27.7
ps; clk_half to clk_qtr 28.6 (19.7) ps against 30; macro pin 31.0 (16.1)
ps against 40; SLVT 15.0%; utilization 54.1%; the synchronous path report
at SS and FF; scan shift on all 16 chains. The clock tree is that of run
route-taps16-scanlib, and the ECO does not touch it.

The hand-off sessions give the same slack as sign-off in both modes, scan
included, now that they read the scan-mode libraries: scan FF hold +1.32 ps,
scan SS hold +11.04 ps, func FF hold +5.48 ps, func SS setup +11.08 ps.
``make handoff-check`` was not run on this database.

Release run
-----------

``signoff run signoff/purslane_lane.toml --release -j 6``, with its output
folder outside the clone, on commit d9a926e, in the build above, from
08:46 to 09:57 UTC::

    PASS  rebuilt      3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  bench        16 of 16 items passed
    PASS  faults       9 of 9 items passed, 2322 s
    PASS  record       22 of 22 items passed
    SIGNOFF PASS purslane_lane: 31 passed; not applicable: frozen, antenna, levels

Every other check passed as well: lock, placement, size, structure, grid,
design, crossings, lvs, equiv, macros, parasitics, corners, coverage, power,
routing, constrained, clocks, sdc, exceptions, ir, gatesim, drc, mutants,
rtl and goals. At ``-j 6`` every fault's bench compiled, and all nine
faults were caught, copy_after_enable included. The record check compared
the run's figures with runs/signoff.csv of the record run above. Commit
d9a926e is release 1.0.
