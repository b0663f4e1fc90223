Release 1.0 in one pass from an empty build folder
==================================================

.. image:: route-taps16-onepass.png

The release build of the lane at TAPS = 16, made by one ``make signoff`` on
commit f19c939 from an empty build folder, and then released on the same
commit. Commit f19c939 differs from d9a926e, the commit of run
route-taps16-release, only in documents and run records (``git diff --stat``:
README, design review, integration notes, two run records and runs.csv), so
this run rebuilds that release from its committed files alone.

How it was built
----------------

A fresh clone of the repository was checked out at f19c939 with no
uncommitted change, and ``build/`` was linked to a new, empty folder. Nothing
else ran on the machine during ``make signoff``, and the layout picture was
drawn (``flow/picture.tcl``) while the release run went on. In that clone::

    make signoff NUM_CORES=12 SIGNOFF_ARGS="--record -j 6"
    signoff run signoff/purslane_lane.toml --release -j 6

Before the second command, the three reports that the first one writes into
runs/ were set aside and the clone was returned to f19c939 unchanged. They
differ from the committed ones only in the commit they name and in the
absolute path of the database, and they are committed with this record.

===========================================  ==========
Stage (UTC, 2026-12-25)                      Wall time
===========================================  ==========
Synthesis                                    4 min
Floorplan, macros, tap cells, grid           2.5 min
Placement                                    9.5 min
Clock tree and scan-mode hold repair         9 min
Global routing                               7 min
Detailed routing (0 violations)              51 min
Fill, final report, GDS                      5 min
Closing ECO (two routing sessions)           56 min
Hand-off views and feed points               5 min
``signoff run --record -j 6``                1 h 6 min
Own checks                                   6 min
Whole ``make signoff``, 10:37 to 14:18       3 h 41 min
===========================================  ==========

The flow ran at 12 threads. Detailed routing peaked at 34 GB (``Peak
memory: 34058964KB``).

Base flow
---------

The base flow ended at 0 detailed routing violations, 716,730 um of wire
(1,177 um on M7) and 1,062,349 vias. No stage stopped or was started again.

Closing ECO
-----------

The ECO gave the same lines as in run route-taps16-release::

    eco_scan: round 1, 178 endpoints under 10.0 ps of hold in mode scan
    eco_scan: round 2, 9 endpoints under 10.0 ps of hold in mode scan
    eco_scan: round 3, 0 endpoints under 10.0 ps of hold in mode scan
    eco: before, setup -0.4 ps (-0.4 ps in all), hold 2.1 ps, 2 slew, 0 capacitance misses, 95496 cells
    eco: after hold repair, setup 11.6 ps (0.0 ps in all), hold 5.9 ps, 0 slew, 0 capacitance misses, 95690 cells
    eco: 207 cells moved or changed, wires taken off 434 nets

The first detailed routing session again stopped on ``DRT-1231`` at
``tail.fetch[2].bank_data[27]/SI`` (net ``net14780``) after 22 minutes::

    [ERROR DRT-1231] Pin tail.fetch\[2\].bank_data\[27\]$_DFFE_PP_/SI does not have access point
    Error: eco_route.tcl, 83 eco_route.tcl: DRT-1231 on net14780, added to eco_clear_nets.txt for the next attempt

The Makefile started the second session, which took that net's wires off
and converged in 25 minutes (384, 3, 0 violations in its last three
iterations).

Record run
----------

``signoff run --record -j 6`` inside ``make signoff``::

    PASS  rebuilt      3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  bench        16 of 16 items passed
    PASS  faults       9 of 9 items passed, 1975 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS purslane_lane: 30 passed; not applicable: frozen, antenna, levels, record

The 20 figures that it wrote are byte for byte those of runs/signoff.csv,
and the Liberty views that it built match views/ (``rebuilt``), so the
build reproduces run route-taps16-release in every figure that sign-off
records. The layout picture above is byte for byte that of
route-taps16-release. At ``-j 6`` every fault bench
compiled, and all nine faults were caught.

Own checks
----------

All 16 pass (runs/own-checks.txt, written by this ``make signoff``), with the
figures of run route-taps16-release. At SS, FF in brackets: clk_lane latest
register 309.0 (209.6) ps, clk_half 291.7, clk_qtr 304.4; skew 74.3, 23.4 and
42.2 ps; crossings 40.2 and 27.7 ps; clk_half to clk_qtr 28.6 (19.7) ps
against 30; macro pin 31.0 (16.1) ps against 40; SLVT 15.0%; utilization
54.1%; the synchronous path report at SS and FF (runs/sync-paths-ss.rst and
-ff.rst); scan shift on all 16 chains.

Release run
-----------

``signoff run signoff/purslane_lane.toml --release -j 6``, with its output
folder outside the clone, on the same clean tree of f19c939, in the
build above, from 14:21 to 15:26 UTC::

    PASS  rebuilt      3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  bench        16 of 16 items passed
    PASS  faults       9 of 9 items passed, 2017 s
    PASS  record       22 of 22 items passed
    SIGNOFF PASS purslane_lane: 31 passed; not applicable: frozen, antenna, levels

Every other check passed as well: lock, placement, size, structure, grid,
design, crossings, lvs, parasitics, corners, macros, equiv, coverage,
clocks, constrained, exceptions, sdc, routing, power, drc, ir, gatesim,
mutants, rtl and goals. The record check compared the run's figures with
runs/signoff.csv as committed in f19c939. The clone was still clean after
the run (``git status`` empty).

==========================  =====================  =====================
Figure                      route-taps16-release   route-taps16-onepass
==========================  =====================  =====================
Setup, func SS              +11.1 ps               +11.1 ps
Hold, func FF               +5.5 ps                +5.5 ps
Hold, func SS               +11.0 ps               +11.0 ps
Hold, scan FF               +1.3 ps                +1.3 ps
Setup, scan SS              +784 ps                +784 ps
Power (typical SRAM) *      50.91 mW               50.91 mW
IR drop VDD, VSS *          1.83%, 1.77%           1.83%, 1.77%
Worst slew, any corner      0.312 ns at FF         0.312 ns at FF
Wire                        717,126 um             717,126 um
Wire on M7                  1,130 um               1,130 um
Routed cells                95,690                 95,690
Die area                    30,317 um2             30,317 um2
==========================  =====================  =====================

Figures marked * rest on the typical-only Liberty view of fakeram7_128x64.

Not done in this run: ``make handoff-check`` (the read-back of the views) was
not run. It was run on the database of route-taps16-release
(runs/handoff-readback.rst), whose views this build reproduces, and it fails
there on the wrapper budgets of the Liberty views, a listed miss.
