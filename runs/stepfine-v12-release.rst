Release 1.2: the fine step ECO built from an empty build folder
=================================================================

.. image:: stepfine-v12-release.png

The release build of release 1.2 (the specification, section "Fine step ECO
(release 1.2)"). It was made from a fresh clone of commit 28f5d1b, with an
empty build folder, on 12-26.

What was run
------------

``make signoff NUM_CORES=12 SIGNOFF_ARGS="--release -j 4"`` (10:52 to
15:22 UTC). At 28f5d1b the target builds release 1.1's database, then runs two
chains side by side: release 1.1's hand-off views, feed points, sign-off run
and own checks, and the fine step ECO with its views, ``[frozen]`` figures,
feed points, sign-off run and own checks.

==========================================  ==============  ==========
Stage                                       UTC             Time
==========================================  ==============  ==========
Flow to GDS (base variant)                  10:52 to 12:21  1 h 29 min
Closing ECO (variant eco), two routings     12:21 to 13:21  1 h 00 min
Fine step ECO (variant stepfine)            13:23 to 14:02  39 min
Release 1.1: sign-off run, ``--release``    13:28 to 14:49  1 h 21 min
Release 1.2: views, frozen figures, feeds   14:02 to 14:08  6 min
Release 1.2: sign-off run, ``--release``    14:08 to 15:04  56 min
Release 1.2: own checks                     15:04 to 15:22  18 min
==========================================  ==============  ==========

The command exited 2, for these reasons:

- Release 1.2's chain passed. Its sign-off run gave::

      SIGNOFF PASS purslane_lane_stepfine: 31 passed; not applicable: lock, antenna, levels

  and its own checks ``8 of 8 own checks passed``. runs/stepfine/own-checks.txt
  came out as committed.
- Release 1.1's sign-off run failed one check::

      ERROR routing      5 of 6 items passed, 1626 s
              error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 50 STEP 2428 ;; see build/signoff/purslane_lane/routing/tile17-1.log
      SIGNOFF FAIL purslane_lane (not signed off): 29 passed; failed: routing; not applicable: lock, frozen, antenna, levels

  At 13:55 the kernel's out-of-memory killer ended that openroad process
  (6.5 GB). The fine step ECO's detailed routing ran beside it, with a peak of
  34.1 GB of the machine's 47 GB. Before that, the sign-off run's processes had
  been given a higher out-of-memory score (800), so that the kernel would take
  one of them and not the router. The chain was stopped during its own checks.
- Neither release run compared the locked limits (``lock`` not applicable),
  because the clone had no lock folder beside it. The runs below were made
  with the lock folder in place.

Both release runs were then made again in the same build, side by side, with
the lock folder beside the clone. Nothing was built again, and ``lock``
passed in both:

- ``signoff run signoff/purslane_lane.toml --release -j 4``, then ``make
  own-checks`` (15:05 to 16:32, own checks to 16:54)::

      SIGNOFF PASS purslane_lane: 31 passed; not applicable: frozen, antenna, levels
      7 of 7 own checks passed

- ``signoff run signoff/purslane_lane_stepfine.toml --release -j 4`` (15:23 to
  16:24)::

      SIGNOFF PASS purslane_lane_stepfine: 32 passed; not applicable: antenna, levels

After the run, ``make signoff`` was changed. No sign-off run now overlaps the
fine step ECO: release 1.1's views and feed points run beside the ECO, and the
two sign-off chains follow. That order has been run only on a mock makefile
(both parts in order, a failing part failing the target), not end to end.

The same databases as run stepfine-v12
--------------------------------------

The release build gave the same databases as the working-tree build of run
stepfine-v12 on the same day. For release 1.1's closing ECO and for the fine
step ECO, ``6_final.odb``, ``6_final.def`` and ``6_final.v`` have the same
sha256. ``6_final.spef`` differs only in its ``*DATE`` line. ``6_final.gds`` has
the same geometry (KLayout ``LayoutDiff``), and differs only in its time
stamps. The picture drawn from the release database (``make picture``) is byte
for byte that of run stepfine-v12. The ``rebuilt`` check of both
configurations found the hand-off views as committed in views/ and
views/stepfine/. Every figure of run stepfine-v12 therefore stands for the
release.

Closing ECO (release 1.1's database)
------------------------------------

::

    eco: before, setup -0.4 ps (-0.4 ps in all), hold 2.1 ps, 2 slew, 0 capacitance misses, 95496 cells
    eco: after hold repair, setup 11.6 ps (0.0 ps in all), hold 5.9 ps, 0 slew, 0 capacitance misses, 95690 cells
    eco: 207 cells moved or changed, wires taken off 434 nets

Its first detailed routing session again stopped on ``DRT-1231`` at
``tail.fetch\[2\].bank_data\[27\]$_DFFE_PP_/SI`` (net ``net14780``) after two
iterations (859, 395). The second session, with that net's wires off,
converged (859, 395, 384, 3, 0). The two sessions took 25 and 26 minutes.

Fine step ECO
-------------

Its one detailed routing session converged (1532, 415, 398, 19, 0; 27 min,
peak 34.1 GB), with no DRT-1231 stop. The ECO's lines were those of run
stepfine-v12: 12 changed registers, 152 cells added, 39 swept, hold mended
from -35.2 to +5.7 ps, wires taken off 277 nets.

Figures
-------

From the release run of signoff/purslane_lane_stepfine.toml. Figures marked *
rest on the typical-only view of fakeram7_128x64. Release 1.1's figures are
from run route-taps16-v11.

=====================================  ==============  ==============
Figure                                 1.1             1.2 (ECO)
=====================================  ==============  ==============
Setup, mode func at SS                 +11.1 ps        +11.2 ps
Setup, mode scan at SS                 +784 ps         +784 ps
Hold, mode func at FF                  +5.5 ps         +5.7 ps
Hold, mode func at SS                  +11.0 ps        +11.4 ps
Hold, mode scan at FF *                +1.3 ps         +0.4 ps
Power on the workload *                50.91 mW        50.91 mW
IR drop VDD *                          1.83%           1.83%
Die area                               30,317 um2      30,317 um2
Synthesized cells                      89,977          90,701
Placed cells                           95,690          95,803
Wire                                   717,126 um      720,014 um
Timed endpoints                        34,904          34,920
=====================================  ==============  ==============

``[frozen]`` figures against the release 1.1 database: cells_added 152 (goal
290 at most), cells_removed 39, cells_resized 0, cells_moved 0 (goal 0),
nets_rerouted 645 (goal 700 at most).

Scan hold at FF is 0.9 ps below release 1.1's, on the same path in both
databases (``scan_in[8]`` into
``canceller.slice[3].output_slice.carry_row[12]$_DFF_P_/SI``), whose data
path, cells and data nets did not change. The scan SDC refers the tester
ports to the register nearest the mean clock arrival, and in release 1.2
that is another register, whose early clock arrives 0.78 ps sooner. The
capture clock is 0.10 ps later. Both follow from the ECO's detailed routing,
which rewired clock nets at the roots of the trees, while the ECO's database
before it still reads +1.32 ps. Why the router rewired them is not shown.
Run stepfine-v12, section "Scan hold at FF", gives the path, the reports and
the lines of flow/eco_scan_timing.tcl on these databases.

Own checks
----------

``8 of 8 own checks passed`` on the ECO's database (in ``make signoff``) and
``7 of 7 own checks passed`` on release 1.1's (after the second release run).
runs/own-checks.txt, runs/stepfine/own-checks.txt, the scan chain tables, the
synchronous path reports and the read-back tables came out byte for byte as
committed, so the clone's checkout was unchanged at the end.

Not done
--------

One ``make signoff`` that passes in one go: at 28f5d1b the command ran out of
memory in one check and had no lock folder to compare, and the order now on
main has not been run end to end.
