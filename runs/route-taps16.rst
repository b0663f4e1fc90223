First full pass of the lane to GDS
==================================

``make final`` on commit df2d1cc (TAPS = 16, five macro pairs), followed by
``signoff run signoff/purslane_lane.toml --record -j 8`` and the project's own
checks on the final database. The flow ran on 8 threads from synthesis to
GDS. The database was then renamed in place by ``flow/final_names.tcl``
(commit 72598fc), which changes no wire.

.. image:: route-taps16.png
   :width: 600

Clock tree
----------

The first trial tree (stock balancing, our gate placement and macro pins)
showed the divided clocks 450 ps late at SS. The builder's latency balancer
reads no clock path at the divided registers (CTS-0179, about 1,000
warnings) and put 14 delay buffers ahead of both divider gates. With the
gates taken onto the ``clk_lane`` port net and the delay buffers removed, the
mean register latency at SS came out as below (one corner loaded,
placement parasitics):

===============  =============  ======================
Tree             clk_lane (ps)  clk_half, clk_qtr (ps)
===============  =============  ======================
Stock balancing  267 to 321     753 to 863
Our root         264 to 331     262 to 337
===============  =============  ======================

FF hold before repair went from -334 ps (clk_lane to clk_qtr) to -106 ps at
the macro inputs and -42 ps on scan inputs.

The repair after the tree (SS and FF together, hold margin 15 ps) left
clk_lane at -82.6 ps and inserted 5,799 hold buffers. After global routing
and its repair round, setup was -116.1 ps on global-route parasitics, with
no overflow (M2 50.7%, M3 45.8%, M4 38.1%). Detailed routing took 71 minutes
and 31 GB and ended with 0 violations after 7 iterations (28,810 after the
first). Wire length is 695,038 um, 1,066,571 vias, and M7 carries 1,824 um.

Sign-off
--------

``signoff`` took 17.5 minutes. Its verdict was SIGNOFF FAIL. These checks
pass: lock, design, bench, coverage, mutants, size, placement, grid,
structure, macros, routing, drc, lvs, corners, parasitics, clocks,
constrained, exceptions, sdc and goals. Some of them were reported as FAIL
only because signoff/pending still listed them. The misses are:

- equiv, rtl, gatesim, power and ir. In 8 of the 10 macros the clock pin
  went to a leaf behind a functional clock gate, the one that loads the write
  data, so those macros saw clk_qtr only when a save was written::

    fail macros: 8 of 740 macro inputs differ from the synthesised netlist:
      snapshots.g_pair[3].u_last_good.u_macro/clk, ...
    fail final/test=registers: ... link 0 active copy after the clear:
      word 0 reads f16b7a5060d87a97, expected 0000000000000000

  The workload fails on the final netlist, so power and IR had no activity.
  The fix is in the clock-tree hook: only ungated input registers choose the
  macro's leaf. A rebuild from the placement with the fix is recorded in
  route-taps16-fix.
- slack. Setup in mode func at SS is -96.1 ps, with 52 endpoints and
  1.659 ns in all, from the canceller's stage B (``partial`` to
  ``y_full``). Hold in mode scan is -66.3 ps at SS and -64.1 ps at FF,
  with 297 endpoints at FF. These are the paths that mode func leaves
  asynchronous, from ``ring_id`` and the FIFO pointers to the ring and
  synchronizer registers. In mode scan one clock drives both sides, and
  nothing repaired them. Hold in mode func is met at every corner.
- electrical. 38 pins at SS exceed the 320 ps slew limit, the worst being
  ``tail.tx_data_s1[26]`` D at 473 ps and the divider gates' SE at 446 ps.
- crossings. 5,925 crossings were unlisted in the first run. The
  [[crossing]] entries now come from its drafts. One draft has no scheme:
  ``request_fifo.lane_state`` and ``response_fifo.lane_state`` drive the
  request synchronizer through a decode of three state bits. FREEZE to ZERO
  changes two of those bits, so the request level can glitch into the
  synchronizer. This needs an RTL change, an encoding that keeps the
  request in a state bit of its own.

The drc check ran the deck on 65 of the 325 windows and judged 0 markers.
33,117 markers fell in 15 rules that stock blocks also break.

Own checks
----------

On the final database with the flow's SPEF (``make check-cells
check-clocks report-sync-paths test-checks test-scan``):

===========================================  ==========  =========  ======
Target                                       Limit       Measured   Result
===========================================  ==========  =========  ======
SLVT share                                   35%         16.6%      pass
Starting utilization                         54%         55.0%      pass
Insertion delay clk_lane at SS               350 ps      339.3 ps   pass
Insertion delay clk_half, clk_qtr at SS      420 ps      296.9,     pass
                                                         367.7 ps
Skew clk_lane, clk_half, clk_qtr at SS       80 ps       65.6,      fail
                                                         21.8,
                                                         101.3 ps
clk_lane to clk_half, clk_qtr at crossings   80 ps       58.2,      pass
                                                         75.0 ps
clk_half to clk_qtr at save and restore      30 ps       88.1 ps    fail
Macro clock pin to its input registers       40 ps       99.1 ps    fail
Scan shift, 16 chains                        all pass    16 of 16   pass
===========================================  ==========  =========  ======

The clk_qtr skew and the two failing figures all come from the macro clock
pins, which trail their ungated input registers by up to 99 ps. There are
6,128 hold buffers in the design, 1,246 of them on the 406 macro input
nets, with at most 10 on one net. The plan had room for five. The FF pass of
check_clocks did not run, because the make target stops after the SS pass
fails. Each check failed on its bad input in ``make test-checks``.

The report on paths among the three synchronous clocks is in
sync-paths-ss.rst and sync-paths-ff.rst. clk_lane to clk_lane misses setup
by 96.1 ps at SS, and clk_lane to clk_qtr by 3.1 ps at one endpoint. Every
pair meets hold at FF. The only exceptions among the three clocks are the
tap broadcast's multicycle paths, tied to ``copy_en``.

What was not run
----------------

- There are no hand-off views (LEF, Liberty) yet.
- The IR drop was not judged by signoff, because the workload failed. The
  flow's own drop analysis, with its default activity and the stock feed
  model, read 8.5% on VDD and 11.1% on VSS. That figure is not the
  specification's measure and is recorded only as a warning.
