Full pass with the macro clock fix
==================================

The placement of route-taps16 (commit df2d1cc RTL, TAPS = 16) was taken
through the clock tree, routing and GDS again with the clock-tree hook of
commit d6d00bf, in the flow variant ``fix`` on 7 threads. In that hook each
macro takes its leaf from ungated input registers only. The sign-off ran as
``signoff run signoff/purslane_lane.toml -D variant=fix --record -j 12``
from commit 4b7f003, whose RTL is the RTL that was laid out. The GDS was
written by the flow's ``do-gds`` step, which had to be run separately, and
drc, lvs and routing were run once more with ``--only`` on it. The whole
run took 15.8 minutes and gave SIGNOFF FAIL. Some of its FAIL lines only
ask for stale rows of signoff/pending to be removed. The drc check on the
new GDS passed (``--only drc,lvs,routing``, 22 minutes); 32,771 markers fell
in 15 rules that stock blocks also break and are not judged.

.. image:: route-taps16-fix.png
   :width: 600

Result
------

The macro clock fault is gone. equiv, rtl, gatesim (final netlist from
three random starts and from all ones), power (47.95 mW on the workload)
lvs and drc now pass, along with lock,
design, bench, coverage, mutants, size, placement, grid, structure, macros,
routing, parasitics, corners, clocks, constrained, exceptions and sdc. The
router ended with 0 violations after 7 iterations, in 74 minutes, with a
wire length of 697,624 um.

These misses remain:

====================  ===========================================  ===================
Check                 Figure                                       route-taps16
====================  ===========================================  ===================
slack, func SS setup  -101.1 ps, 69 endpoints, 1.931 ns in all     -96.1 ps
slack, scan hold      -62.8 ps SS, -59.5 ps FF, 294 endpoints      -66.3 ps, -64.1 ps
electrical            55 pins over 320 ps at SS, worst 427 ps      38 pins, 473 ps
ir                    VDD 13.9%, VSS 8.1% (limit 3%)               not judged
crossings             lane_state decode; scan_out[6] from FIFO     unlisted
                      words
====================  ===========================================  ===================

The drop is worst at ``snapshots.g_pair[3].u_last_good.u_macro`` in the
south row, 97.4 mV on VDD. The block is fed at five bumps per rail on a
43.2 um grid. The SRAMs' 2.5 mW each comes through their own M5 straps and
the M6 straps above them. The next run needs more feed points, or wider
straps over the macro rows, before the grid can be judged against 3%.

The qualified crossing fails because the last flop of one scan chain is a
request FIFO word, which drives ``scan_out[6]``. That port is timed on
clk_lane in mode func. Either the chain must end on another flop, or the
port needs an entry of its own.

Own checks
----------

==========================================  ======  ===========  ==========
Target                                      Limit   SS           FF
==========================================  ======  ===========  ==========
Insertion delay clk_lane                    350 ps  343.3 ps     224.2 ps
Insertion delay clk_half, clk_qtr           420 ps  300.5, 383.6 182.6, 257.6
Skew clk_lane, clk_half                     80 ps   67.6, 23.5   51.7, 16.6
Skew clk_qtr                                80 ps   108.8 (fail) 95.9 (fail)
clk_lane to clk_half, clk_qtr at crossings  80 ps   52.4, 60.5   49.6, 39.6
clk_half to clk_qtr at save and restore     30 ps   101.7 (fail) 90.3 (fail)
Macro pin to input registers                40 ps   97.5 (fail)  88.5 (fail)
SLVT share                                  35%     16.5%
==========================================  ======  ===========  ==========

There are 6,389 hold buffers in the design, 1,608 of them on the 470 macro
input nets, with at most 11 on one net. The macro clock now hangs beside the
leaf of the enable registers. It still trails them by up to 97.5 ps, because
the buffer drives the 25 fF pin up the channel. This is the next item for the
tree, under review finding R8.
