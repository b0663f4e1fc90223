Release 2.0: the clock and spare misses of run layout-v20 mended
================================================================

.. image:: layout-v21.png

.. image:: layout-v21-spares.png

Run layout-v20 left two of the project's own checks short on the new
layout: clk_half and clk_qtr were 33.7 ps apart at the save and restore
registers against the plan's 30 ps, and two spares lay 0.7 um outside their
own tile, which also kept the two spare faults of the sign-off run from
failing only with the fault. This run builds the same RTL with three changes
to the tree stage and two to the closing ECO, from synthesis in one build
folder on 12-27. The second picture marks the 40 clusters of spare cells.

Causes
------

The clock miss had two causes. The widest pair in run layout-v20 was an
early macro pin against a late adaptation tap::

    FAIL crossing clk_half clk_qtr: 307 clk_half and 300 clk_qtr registers, widest 33.7 ps (limit 30), adapter.tap[220]$_SDFFE_PP0P_ at 292.9 and snapshots.g_pair[0].u_last_good.u_macro at 259.2 ps

* The macro feed loop of the tree stage (step 5 of the specification's clock
  tree) had one round of adjustment after the feed choice. The pair 0
  last-good pin trailed its registers in that round, moved one net up, and
  stayed 22 ps early, with no round left to pad it (318.5 ps against its
  earliest input register at 340.9 ps in the tree stage's estimate).
* The divider gates were balanced on the middles of the two sets (step 6),
  which left their ends 26.1 ps apart at the tree stage. After routing, the
  macro pins came out earlier against the registers than the tree stage
  estimates them. We timed the ten macro pins and four crossing registers of
  run layout-v20 at the tree stage (placement estimate, clock wires at M5)
  and after routing (extracted): the macro pins came 12 to 28 ps earlier,
  21 ps on average, and the registers 10 to 17 ps, 13.5 ps on average.

The spare miss came from the plan's band centre below the north macro row,
2.7 um above the tile line, where the legalizer put two spares of a ring
tile 0.7 um south of the line.

Fixes
-----

* Tree stage, step 5: the macro feeds settle over up to six rounds, padding
  a pin more than 8 ps early and moving a feed up while a pin is more than
  10 ps late.
* Tree stage, step 6: stages go ahead of the earlier divider gate while the
  widest difference between the sets shrinks, a stage that widens it is
  taken out, and the last stage takes the buffer of a short list that leaves
  the sets closest.
* Tree stage, spares: a spare outside its tile after legalization is moved
  back inside and legalized again with every other cell locked
  (flow/spare_tiles.tcl).
* Closing ECO: a macro pin more than 24 ps before the latest clk_half
  register of the crossing, timed on the extracted database, has the buffer
  beside it sized down one step at a time, before the hold repair.
* Closing ECO: spares outside their tile are moved back in the same way.
  This was added after the first ECO of this run (below).

The tree stage of this run::

    clock_tree: snapshots.g_pair\[0\].u_last_good.u_macro fed from bursts.clk_qtr_regs (3 levels up) with 1 delay buffers, clock pin at 335.9 ps, input registers 340.4 to 350.3 ps
    clock_tree: crossing registers at 306.2 to 321.8 ps on clk_half and 335.9 to 352.6 ps on clk_qtr, widest 46.4 ps (273 and 385 registers)
    clock_tree: crossing registers at 323.3 to 338.9 ps on clk_half and 334.2 to 350.9 ps on clk_qtr, widest 27.6 ps (273 and 385 registers)
    clock_tree: crossing registers at 343.2 to 358.8 ps on clk_half and 334.2 to 350.9 ps on clk_qtr, widest 24.6 ps (273 and 385 registers)
    clock_tree: crossing registers at 341.5 to 357.1 ps on clk_half and 351.1 to 367.9 ps on clk_qtr, widest 26.3 ps (273 and 385 registers)
    clock_tree: the last stage ahead of a divider gate is taken out again
    clock_tree: 2 stages ahead of the divider gates, the last a BUFx6f_ASAP7_75t_SL, widest 17.7 ps
    spares: 0 spares outside their tile

The same tree stage had first run as a trial on run layout-v20's placed
database, which this synthesis and placement reproduced exactly. The
move-back of the spares was tried on that trial's database with the
clearance of the plan's band centres set to 7.86 um, so that the north
centres stood 0.24 um inside their tiles: 131 spares came to rest outside,
and the rounds left 92, 35, 6 and then none.

What was run
------------

====================================================  ==========
Stage                                                 Time
====================================================  ==========
Synthesis to detailed placement                       about 20 min
Clock tree with the spare cells                       9 min
Scan-mode hold after the tree, global routing         about 10 min
Detailed routing, one session                         44 min
Fill, report, GDS                                     about 6 min
Closing ECO, first (before the spare move-back)       58 min
Closing ECO, second                                   54 min
``make signoff-views`` (both modes), feed points      6 min
``signoff run --record -j 4``                         1 h 46 min
====================================================  ==========

Global routing ended with no overflow (30.97% of the resources used), and
detailed routing went from 29,761 violations to none::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 07:13:19, elapsed time = 00:40:02, memory = 28285.20 (MB), peak = 33699.88 (MB)

On the base variant's routed database, before the ECO, our clock check gave
the crossing 32.8 ps, the early end again a last-good macro pin::

    FAIL crossing clk_half clk_qtr: 307 clk_half and 300 clk_qtr registers, widest 32.8 ps (limit 30), adapter.tap[219]$_SDFFE_PP0P_ at 303.0 and snapshots.g_pair[1].u_last_good.u_macro at 270.2 ps

The closing ECO trimmed three macro pins and then repaired as before::

    eco: before, setup -3.9 ps (-13.6 ps in all), hold 3.6 ps, 7 slew, 0 capacitance misses, 98999 cells
    eco: 184 delay cells on 184 scan-mode hold endpoints
    eco: snapshots.g_pair\[0\].u_last_good.u_macro clock pin from 273.3 to 281.0 ps with a BUFx5_ASAP7_75t_SL, latest clk_half register of the crossing 303.0 ps
    eco: snapshots.g_pair\[1\].u_last_good.u_macro clock pin from 270.2 to 281.6 ps with a BUFx5_ASAP7_75t_SL, latest clk_half register of the crossing 303.0 ps
    eco: snapshots.g_pair\[3\].u_last_good.u_macro clock pin from 278.2 to 282.2 ps with a BUFx8_ASAP7_75t_SL, latest clk_half register of the crossing 303.0 ps
    eco: after setup repair, setup 10.1 ps (0.0 ps in all), hold 5.2 ps, 0 slew, 0 capacitance misses, 99191 cells
    eco: after hold repair, setup 10.1 ps (0.0 ps in all), hold 5.2 ps, 0 slew, 0 capacitance misses, 99191 cells

After the first ECO, ``make check-clocks`` passed (22.0 ps at SS), but ``make
check-spares`` found one spare outside its tile::

    FAIL spare places: 1 spares outside their own tile spare_5_3_0_tie_3

That input tie cell stood in the first row of its tile at the end of the
tree stage (y 91.53 um, the tile line at 91.26 um), and the scan-mode hold
step after the tree, which legalizes the design once more, moved it a row
south (y 90.99 um in 4_cts.odb). The ECO gained the move-back and ran again.
Starting two, four and eight rows in, the legalizer put the cell back in the
same row outside, and sixteen rows in it stayed inside::

    spares: 1 spares outside their tile
    ...
    spares: 0 spares outside their tile
    eco: 208 cells moved or changed, wires taken off 429 nets

Both ECO runs stopped once in detailed routing on a pin without an access
point and finished in the second attempt, with the net's wires taken off::

    [ERROR DRT-1231] Pin tail.fetch\[2\].bank_data\[150\]$_DFFE_PP_/SI does not have access point
    Error: eco_route.tcl, 83 eco_route.tcl: DRT-1231 on net15938, added to eco_clear_nets.txt for the next attempt
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 03:41:42, elapsed time = 00:21:33, memory = 30293.39 (MB), peak = 34132.56 (MB)

Sign-off
--------

``signoff run signoff/purslane_lane.toml --record -j 4`` (20:14 to 22:01 UTC)
passed 29 checks, the faults 15 of 15 among them, and failed only
``slack``::

    FAIL  slack        35 of 36 items passed, 1757 s
    PASS  faults       15 of 15 items passed, 2147 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL purslane_lane (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, levels, record

The item is setup at SS in mode func::

    setup/func/SS: -0.027149 ns (at least 0), tail.replay_base[4]$_SDFFE_PP0P_/QN to tail.fetched_data[3]$_DFFE_PP_/D; 9 of 17360 endpoints miss, by 0.133 ns in all

All nine endpoints are ``tail.fetched_data`` bits from ``tail.replay_base[4]``
through one net. The closing ECO's slew repair (7 slew misses before it) put
the BUFx16f ``load_slew18420`` on the replay select of the tail buffer's
fetch multiplexer, with 86 loads, and its setup repair, which times the nets
that it changes from their placement, left +10.1 ps. Routed, the net has
17.5 fF of wire and 61.4 fF in all, and its farthest pin, 20 um from the
buffer, sees a 263 ps slew and 87 ps of wire delay. OpenSTA on the signed
database and SPEF gives the same slack::

    86   61.3726   29.1793   39.6765  891.4932 v load_slew18420/Y (BUFx16f_ASAP7_75t_R)
                  263.4879   87.3815  978.8748 v _095955_/B (AND2x2_ASAP7_75t_R)
     1    0.5506   21.5115   80.5855 1059.4603 v _095955_/Y (AND2x2_ASAP7_75t_R)
                                      -27.1491   slack (VIOLATED)

The ECO has no round on its own extracted result, so a net that it changes
is judged only by its placement estimate. That round is the next fix: time
the ECO's routed database with its extraction, repair what misses (here by
splitting the select net), and route again. The item was written into
signoff/pending after the run, and the run was not made again with it.

==============================  ===========  ===========
Figure                          layout-v20   layout-v21
==============================  ===========  ===========
Setup, func SS                  +2.8 ps      -27.1 ps
Setup, scan SS                  +855.3 ps *  +857.8 ps *
Hold, func FF                   +8.1 ps      +7.8 ps
Hold, func SS                   +15.4 ps     +17.5 ps
Hold, scan FF                   +3.7 ps *    +5.8 ps *
IR drop, VDD / VSS (TT, 0.7 V)  1.83% /      1.83% /
                                1.77% *      1.77% *
Power on the workload           50.91 mW *   50.92 mW *
Wire length                     732,360 um   732,287 um
Cells placed                    98,981       99,191
Cells at synthesis (sign-off)   90,846       90,846
==============================  ===========  ===========

Figures marked * rest on the typical-only view of fakeram7_128x64. The
mutant check gave the same 96.7% of all drawn and 90.0% in control logic.

Own checks
----------

``make own-checks`` after the sign-off run passed 9 of 9 (runs/own-checks.txt):
the sign-off reports beside the views, check-clocks at SS and FF,
check-cells, report-sync-paths, test-scan, test-checks, handoff-check (the
views read back under the wrapper, runs/handoff-wrapper.txt), check-spares
and test-spares-check::

    PASS crossing clk_half clk_qtr: 307 clk_half and 300 clk_qtr registers, widest 22.0 ps (limit 30), adapter.tap[219]$_SDFFE_PP0P_ at 303.8 and snapshots.g_pair[0].u_last_good.u_macro at 281.8 ps
    PASS macros: 10 macros, worst snapshots.g_pair[4].u_last_good.u_macro 19.3 ps from its input register snapshots.g_pair[4].address[4]$_DFF_P_ (limit 40)
    PASS spare places: 0 spares outside their own tile
    PASS spare replay: 72 of 72 cells of replay.txt built from 80 spares within 45 um, 0 left
    9 of 9 own checks passed

The scan chain table came out as committed (``make scan-table``), and the
synchronous path reports were written again (runs/sync-paths-ss.rst and
-ff.rst), with the miss above as their worst setup at SS.

Against run layout-v20
----------------------

==============================  ===========  ===========
Figure                          layout-v20   layout-v21
==============================  ===========  ===========
clk_lane latency, SS            324.7 ps     323.3 ps
clk_lane skew, SS / FF          76.3 /       75.3 /
                                79.6 ps      79.1 ps
clk_half to clk_qtr, SS / FF    33.7 /       22.0 /
                                19.2 ps      19.6 ps
Macro pin to input registers    38.5 ps      19.3 ps
Spares outside their tile       2            0
SLVT share                      14.3%        14.2%
Utilization with every cell     57.9%        58.3%
Worst setup, func SS            +2.8 ps      -27.1 ps
==============================  ===========  ===========

The clock misses are closed. At 22.0 ps the crossing has 8 ps left, and the
macro pins now stand within 19.3 ps of their input registers. The base
variant came to the ECO with 253 more cells than in run layout-v20 (98,999
against 98,746), and the ECO added 192 against 235, its trim none of them.
We did not trace which repairs of the tree stage made the 253. The setup
miss is new and has the single cause above.

Not run
-------

* One ``make signoff`` from an empty build folder with a ``--release`` run
  inside. The stages above ran from synthesis in one build folder, started
  by hand in the order of ``make signoff``, and the sign-off run was a
  ``--record`` run.
* The tree stage's scan-mode hold step still legalizes with the spares
  free, so it can move them. The closing ECO mends what it leaves, and the
  step itself was not changed in this run, because the layout would then no
  longer come from the committed scripts.
