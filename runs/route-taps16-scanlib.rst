Clean run with scan-mode libraries after the tree
=================================================

``make signoff NUM_CORES=12 SIGNOFF_ARGS="--record --release -j 8"`` in a
fresh clone of commit 0b45cfb, with an empty folder behind the build/ link
and no uncommitted change. The commit holds the fixes of the three misses of
run route-taps16-clean (findings C1 to C3 of the design review): the hold
repair after the tree and the ECO's chains read the sequential libraries
whose clock gate arc holds with ``scan_en`` high, the chains are sized to
10 ps, the macro clock feeds take 17 ps stages from 8 ps early, and the
ECO's detailed routing runs in a session of its own that restarts from the
global-route database. signoff/pending was emptied for a release run.

Flow, ECO, hand-off views and own checks ran to the end. The command itself
stopped at once: ``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``. The record was then written by
``signoff run signoff/purslane_lane.toml --record -j 12`` on the same build,
in the clone moved to commit 870adb2, which adds only the Liberty views
written by this run's ``make handoff-views`` (the first try on 0b45cfb failed
``rebuilt`` on the old views and was stopped).

Result: **SIGNOFF FAIL**, 28 checks passed, electrical and faults failed.
Every slack item passed.

Flow
----

==========================  ============  ==========================
Stage                       Time          run route-taps16-clean
==========================  ============  ==========================
Synthesis                   3 min 31 s    3 min 38 s
Floorplan and placement     12 min        12 min
Clock tree and scan hold    7 min 21 s    7 min 36 s
Global routing              5 min 55 s    6 min 26 s
Detailed routing            48 min 21 s   47 min 28 s
Whole base flow             1 h 19 min    1 h 24 min
Closing ECO                 1 h 0 min     56 min
==========================  ============  ==========================

The hold repair in mode scan after the tree, now timing the registers
behind the clock gates, found 935 endpoints under its 8 ps margin (the worst
-37.0 ps, most of them scan inputs of gated registers and macro data inputs)
and put in 671 buffers; with the kit's libraries it had found none of them.
At the tree stage every macro clock pin sat between 7.5 ps before its
earliest input register and 3.5 ps after its latest (one 13.7 ps before in
run route-taps16-clean).
Detailed routing converged in 7 iterations to 0 violations.

The ECO::

    eco_scan: round 1, 178 endpoints under 10.0 ps of hold in mode scan
    eco_scan: round 2, 9 endpoints under 10.0 ps of hold in mode scan
    eco: before, setup -0.4 ps (-0.4 ps in all), hold 2.1 ps, 2 slew, 0 capacitance misses, 95496 cells
    eco: 187 delay cells on 187 scan-mode hold endpoints
    eco: after hold repair, setup 11.6 ps (0.0 ps in all), hold 5.9 ps, 0 slew, 0 capacitance misses, 95690 cells

Its first detailed routing session stopped in the third iteration (377
violations) on ``DRT-1231`` at ``tail.fetch[2].bank_data[27]/SI``, on net
``net14780``, which the ECO had kept routed. The second session, started
from the global-route database with that net's wires off, converged to 0
violations (926, 366, 1, 1, 0).

Sign-off
--------

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 2 pins over; worst eco_scan_hold_17180/Y 0.3272 ns (at most 0.32), eco_scan_hold_17136/Y 0.3228 ns (at most 0.32)
            fail slew/scan/SS: the same two pins
    PASS  slack        36 of 36 items passed
    FAIL  faults       7 of 9 items passed
            error widen_tap_multicycle: the command fails without the fault
            fail copy_without_enable: ... c++: fatal error: Killed signal terminated program cc1plus
    SIGNOFF FAIL purslane_lane (not signed off): 28 passed; failed: electrical, faults

=====================  =====================  =====================
Figure                 route-taps16-clean     this run
=====================  =====================  =====================
Setup, func SS         +9.7 ps                +11.0 ps
Hold, func FF          +4.6 ps                +5.3 ps
Hold, scan FF          -3.7 ps (49 misses)    +1.3 ps
Setup, scan SS         +797 ps                +784 ps
Power                  50.90 mW               50.91 mW
IR drop VDD, VSS       1.83%, 1.77%           1.83%, 1.77%
Die area               30,317 um2             30,317 um2
=====================  =====================  =====================

The two slew misses are delay cells (HB1xp67) of ECO chains in front of
``wd_in[56]`` and ``wd_in[52]`` of ``snapshots.g_pair[1].u_active``. The
chains were put at the location of the pin's instance, which for a macro is
its origin, about 35 um from the pin on the macro's east edge, so the
smallest delay cell drove that wire. The ECO's own estimate read no slew
miss. Commit f18b9a7 puts each chain at its pin.

Of the faults, ``widen_tap_multicycle`` ran its command on a copy without
the signed database and SPEF, which a copy of a project over 3 GB leaves out
unless the fault names them (commit 2ed83b7). The compiler of the
``copy_without_enable`` bench was killed for memory, while the ECO of the
next run routed beside the fault check: that fault was not judged here. The
other seven were caught: copy_after_enable, last_good_without_quality,
binary_write_pointer, copy_en_other_phase, count_wraps, dc_wraps and
widen_tap_setup.

Own checks
----------

All passed (runs/own-checks.txt of commit 870adb2), at SS with FF in
brackets: clk_lane latest 309.0 (209.6) ps, clk_half 291.7, clk_qtr 304.4;
skew 74.3, 23.4 and 42.2 ps; crossings 40.2 and 27.8 ps; clk_half to clk_qtr
28.6 (21.1) ps against 30; macro pin 31.0 (16.1) ps against 40; SLVT 15.0%;
utilization 54.1%; the synchronous path report at SS and FF; scan shift on
all 16 chains.
