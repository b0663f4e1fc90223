Release 2.0: the closing ECO repairs on global routes before routing
=====================================================================

.. image:: layout-v22.png

Run layout-v21 failed sign-off on setup alone, by 27.1 ps at SS in mode func,
behind a slew buffer that the closing ECO had placed. This run keeps the
base variant of run layout-v21 and changes only the closing ECO. It was made
on 12-28 in the same build folder, at commit 5949c7a.

Cause
-----

The ECO times the nets that it changes from their placement and keeps the
extracted parasitics of every other net. Its slew repair gave an 86-load
select net of the tail buffer's fetch multiplexer the BUFx16f
``load_slew18420``, at one corner of its loads, and its setup repair then
read the path at +10.1 ps. Routed, the net has 109 um of wire, 40 um of it on
M2 and 56 um on M3, and its farthest pin sees a 263 ps slew. Sign-off read
-27.1 ps. The ECO had no look at the net between placement and sign-off.

We timed run layout-v21's ECO database after its global routing
(5_eco_grt.odb) three ways, each in an OpenROAD session of its own:

====================================================  ===========  ===========
Parasitics                                            Setup, SS    TNS
====================================================  ===========  ===========
Extracted, changed nets from placement (the ECO)      +10.1 ps     0
Global routes of every net                            -33.5 ps     -221.8 ps
Routed and extracted (sign-off of run layout-v21)     -27.1 ps     -133 ps
====================================================  ===========  ===========

The global routes show the miss, 6 ps on the safe side. In the same
session as the extracted parasitics, however, estimates from global routes
read +58.6 ps of setup and -21.9 ps of hold, and ``repair_design`` stopped
there with RSZ-0074 on a net whose global route from the base flow no
longer reaches all its pins::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place7176/Y' and net 'net7175' at grid (178125, 85785): found route to 1 pins, expected 2

A first trial of this run, with the round inside the ECO session, ended
there.

Fix
---

A second session, flow/eco_repair.tcl, reads the first round's database
after global routing, times it on global routes alone, and mends setup with
10 ps of margin and hold with 5 ps. Buffers are allowed and none is removed,
and the scan-mode hold chains are kept. It then legalizes the new and
resized cells with every other cell locked, takes the wires off the nets
they touch and routes those globally. ``repair_design`` is left out of this
round, since it walks every net and stopped in a trial on the same
database; the first round leaves no slew or capacitance miss on its
estimates, and sign-off found none. The edit steps that both rounds use
(snapshot, lock, clearing wires) moved into flow/eco_edit.tcl::

    eco: after global routing, setup 10.1 ps (0.0 ps in all), hold 5.2 ps, 0 slew, 0 capacitance misses, 99191 cells
    eco: at global routing, setup -33.5 ps (-221.8 ps in all), hold 6.9 ps, 0 slew, 0 capacitance misses, 99191 cells
    [INFO RSZ-0040] Inserted 18 buffers.
    [INFO RSZ-0051] Resized 142 instances: 13 up, 0 up match, 0 down, 129 VT
    eco: after setup repair, setup 10.1 ps (0.0 ps in all), hold 6.9 ps, 0 slew, 0 capacitance misses, 99209 cells
    eco: 157 cells moved or changed, wires taken off 506 nets
    eco: after global routing, setup 10.0 ps (0.0 ps in all), hold 6.9 ps, 0 slew, 0 capacitance misses, 99209 cells

The repair left the select net and its BUFx16f as they were. It put four of
the seven loads of the start register ``tail.replay_base[4]`` behind a BUFx2,
so that its clock-to-output fell from 94.1 to 76.4 ps, and swapped gates of
the select logic to a faster threshold voltage (the AND2 ``_095955_`` of
run layout-v21's worst path among them). The worst path now ends at
``tail.fetched_data[2]``. In OpenSTA on the signed database and SPEF with
the slow corner alone::

    86   61.9   29.1   40.7  870.0 v load_slew18420/Y (BUFx16f_ASAP7_75t_R)
     1    0.6   21.7  169.4 1039.5 v _095968_/Y (AND2x2_ASAP7_75t_R)
                                     11.7   slack (MET)

What was run
------------

======================================================  ==========
Stage                                                   Time
======================================================  ==========
Closing ECO: scan session, first round                  3 min
Second round on global routes                           2 min
Detailed routing, two sessions (DRT-1231 on net15938)   47 min
Report, GDS                                             3 min
``make handoff-views`` (both modes), feed points        6 min
``signoff run --record -j 4``                           1 h 45 min
======================================================  ==========

The base variant was not built again: its files were those of run
layout-v21, and the stage's content hash covers them. Detailed routing
stopped once on the same pin as in run layout-v21 and converged in the
second session::

    [ERROR DRT-1231] Pin tail.fetch\[2\].bank_data\[150\]$_DFFE_PP_/SI does not have access point
    [INFO DRT-0199]   Number of violations = 2053.
    [INFO DRT-0199]   Number of violations = 0.

The views were written again, changed and were committed before the
sign-off run. The feed points and the scan chain table came out equal.

Sign-off
--------

``signoff run signoff/purslane_lane.toml --record -j 4`` (01:20 to 03:05 UTC)::

    PASS  slack        36 of 36 items passed, 2415 s
    PASS  faults       15 of 15 items passed, 2337 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS purslane_lane: 30 passed; not applicable: frozen, antenna, levels, record

==============================  ===========  ===========
Figure                          layout-v21   layout-v22
==============================  ===========  ===========
Setup, func SS                  -27.1 ps     +11.7 ps
Setup, scan SS                  +857.8 ps *  +857.8 ps *
Hold, func FF                   +7.8 ps      +7.7 ps
Hold, func SS                   +17.5 ps     +17.5 ps
Hold, scan FF                   +5.8 ps *    +5.8 ps *
IR drop, VDD / VSS (TT, 0.7 V)  1.83% /      1.83% /
                                1.77% *      1.77% *
Power on the workload           50.92 mW *   50.92 mW *
Cell area                       13,050 um2   13,052 um2
Cells placed                    99,191       99,209
==============================  ===========  ===========

Figures marked * rest on the typical-only view of fakeram7_128x64. The
mutant check gave the same 96.7% of all drawn and 90.0% in control logic.

Own checks
----------

``make own-checks`` after the sign-off run passed 9 of 9 (runs/own-checks.txt).
The clock figures moved by 0.2 ps at most::

    PASS crossing clk_half clk_qtr: 307 clk_half and 300 clk_qtr registers, widest 21.8 ps (limit 30), adapter.tap[219]$_SDFFE_PP0P_ at 303.7 and snapshots.g_pair[0].u_last_good.u_macro at 282.0 ps
    PASS macros: 10 macros, worst snapshots.g_pair[4].u_last_good.u_macro 19.4 ps from its input register snapshots.g_pair[4].address[4]$_DFF_P_ (limit 40)
    PASS slvt: 14.4% of 99209 standard cells (limit 35), LVT 17.3%, RVT 68.3%
    PASS spare replay: 72 of 72 cells of replay.txt built from 80 spares within 45 um, 0 left

The 129 threshold voltage swaps of the second round took the SLVT share from
14.2% to 14.4%. The views read back under the wrapper as before
(runs/handoff-wrapper.txt). With a BUFx2 on ``clk_lane`` in place of the
hand-off SDC's driver, the flat block holds ``adc_data`` by 1.8 ps at FF
(1.9 ps in run layout-v21), and the views read 0.9 to 8.8 ps kinder.

Not run
-------

* One ``make signoff`` from an empty build folder with a ``--release`` run
  inside. This run repeated only the closing ECO on run layout-v21's base
  variant, and its sign-off run was a ``--record`` run.
* The second round's trial with ``repair_design`` on global routes was not
  carried further. A net that the first round leaves with a slew or
  capacitance miss under its routed parasitics would reach sign-off
  unrepaired.
