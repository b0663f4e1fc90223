Release 2.0: the release run from an empty build folder
=======================================================

.. image:: layout-v22.png

Runs layout-v21 and layout-v22 started their stages one after another in one
build folder, so release 2.0 had not yet been built by the one command that
the README gives. This run makes that command on a fresh clone of commit
813ae5c, with an empty build folder and the folder of locked limits beside
the clone, on 12-28::

    make signoff NUM_CORES=12 SIGNOFF_ARGS="--release -j 4"

Since run layout-v22 only documents and one reason text of a coverage
exclusion in signoff/purslane_lane_patched.toml have changed, and the
release 2.0 configuration does not include that file. Every flow and ECO
input was the same as in runs layout-v21 and layout-v22.

What was run
------------

============================================================  ==========  ================
Stage                                                         Time (UTC)  Length
============================================================  ==========  ================
Flow to GDS, variant base (detailed routing 44 min, 34.7 GB)  04:15-05:33  1 h 17 min
Closing ECO, both rounds and two routing sessions             05:33-06:28  55 min
Hand-off views of both modes, feed points                     06:28-06:35  7 min
``signoff run signoff/purslane_lane.toml --release -j 4``     06:35-08:05  1 h 30 min
``make own-checks``                                           08:05-08:25  19 min
============================================================  ==========  ================

The command exited 0 after 4 h 09 min, with a peak of 35.4 GB in one
process (detailed routing). Nothing else ran on the machine beside it
except one CI run of the same commit during synthesis and placement.
Detailed routing of the closing ECO stopped once on the pin that every
closing ECO of this layout has met, and converged in the second session::

    [ERROR DRT-1231] Pin tail.fetch\[2\].bank_data\[150\]$_DFFE_PP_/SI does not have access point
    Error: eco_route.tcl, 83 eco_route.tcl: DRT-1231 on net15938, added to eco_clear_nets.txt for the next attempt
    [INFO DRT-0199]   Number of violations = 2053.
    [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 416 s
    PASS  faults       15 of 15 items passed, 2180 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS purslane_lane: 31 passed; not applicable: frozen, antenna, levels

The release run compared the lock (2 of 2) and held every recorded figure
of runs/signoff.csv (22 of 22). The figures are those of run layout-v22:

==============================  ===========  ==================
Figure                          layout-v22   layout-v22-release
==============================  ===========  ==================
Setup, func SS                  +11.7 ps     +11.7 ps
Setup, scan SS                  +857.8 ps *  +857.8 ps *
Hold, func FF                   +7.7 ps      +7.7 ps
Hold, func SS                   +17.5 ps     +17.5 ps
Hold, scan FF                   +5.8 ps *    +5.8 ps *
IR drop, VDD (TT, 0.7 V)        1.83% *      1.83% *
Power on the workload           50.92 mW *   50.92 mW *
Cell area                       13,052 um2   13,052 um2
Cells placed                    99,209       99,209
Cells at synthesis              90,846       90,846
Mutants, all and control        96.7%, 90.0% 96.7%, 90.0%
==============================  ===========  ==================

Figures marked * rest on the typical-only view of fakeram7_128x64.

``make own-checks`` passed 9 of 9, and runs/own-checks.txt, the scan chain
table, the synchronous path reports, runs/handoff-wrapper.txt and every view
under views/ came out byte for byte as committed, so the clone's tree was
clean after the run.

Same database
-------------

The release build was compared with the build folder of runs layout-v21 and
layout-v22:

* the base variant's ``2_floorplan.odb``, ``4_cts.odb``, ``5_route.odb``,
  ``6_final.odb`` and ``6_final.def`` have equal sha256 sums;
* the closing ECO's ``6_final.odb``, ``6_final.def`` and ``6_final.v`` have
  equal sha256 sums, and its SPEF differs only in the ``*DATE`` line;
* the closing ECO's GDS has the same geometry in KLayout's ``LayoutDiff``
  (237 cells each), which reports a difference against the base variant's
  GDS;
* ``make picture`` on the release database drew runs/layout-v22.png byte for
  byte, so this record shows that picture.

The base variant's placement (``3_5_place_dp.odb`` and ``3_place.odb``)
differs between the two folders in the orientation of one cell, written out
as DEF from each::

    <     - _109077_ MAJx2_ASAP7_75t_R + PLACED ( 204714 75600 ) FN ;
    >     - _109077_ MAJx2_ASAP7_75t_R + PLACED ( 204714 75600 ) N ;

The clock tree stage's databases (``4_1_cts.odb``, ``4_cts.odb``) built from
them are equal again. Why the placement flipped the cell in one run and not
in the other was not looked into.

Still open
----------

* The ECO's second round repairs setup and hold but not slew or capacitance
  (RSZ-0074), the routing restart on DRT-1231 recurs with its cause not
  shown, and the other weaknesses that the README lists stand as in run
  layout-v22.
* Releases 1.1 to 1.3 were not built again by this run.
