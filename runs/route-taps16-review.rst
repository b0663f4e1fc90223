Full pass with the DC step register and the review fixes
========================================================

``make final NUM_CORES=8`` on commit 6648826 (the RTL of this record: DC step
register, ungated macro input registers, echo offset command and save
offset, per-training divergence, the loaded rule and the resend kinds of
the ring node), TAPS = 16, then ``make power-sources`` and
``signoff run signoff/purslane_lane.toml --record -j 8`` from the same tree.
The flow is that of commit 072120a with the hook change of d7516ed.

The run took 2 h 5 min to GDS: detailed routing ended with 0 violations
after 64 minutes and 31.2 GB, with 720,417 um of wire, nearly all of it on
M2 to M6 and 1,288 um on M7. The die grew to 246.24 x 123.12 um at 53.9%
starting utilization, because the cell area at synthesis grew. The sign-off
took 24 minutes.

Setup after the tree and after global routing was met for the first time::

    clock tree, repaired     final |  ... |    0.203 | ... | slicer.dc_error_s7[36] D
    global route, repaired   final |  ... |    0.405 | ... | slicer.dc_error_s7[25] D

Sign-off gave SIGNOFF FAIL. The only failed check is crossings, which now
passes every item and fails only because its pending row still stood. The
other misses are open items:

===========================  ======================================  ====================================
Check                        route-taps16-fix (before)               route-taps16-review
===========================  ======================================  ====================================
slack, func SS setup         -101.1 ps, 69 endpoints                 -60.9 ps, 15 endpoints (tail buffer)
slack, scan hold             -62.8 ps SS, -59.5 ps FF, 294 ep.       -23.2 ps SS, -29.5 ps FF, 9 ep.
electrical, slew at SS       55 pins, worst 427 ps                   77 pins, worst 436.5 ps
ir                           VDD 13.9%, VSS 8.1%                     VDD 3.17%, VSS 3.05%
crossings                    lane_state decode, scan_out[6]          pass
power (workload, TT)         47.95 mW                                49.74 mW
===========================  ======================================  ====================================

equiv, rtl, gatesim, bench, coverage, mutants, power, lvs, drc, routing,
placement, grid, structure, macros, parasitics, corners, clocks, constrained,
exceptions, sdc and goals pass.

The setup misses are the tail buffer's replay fetch, from
``tail.replay_base`` to ``tail.fetched_data``, which the flow had met at
global routing. The scan-mode hold misses are the paths that the scan-mode
step after the tree had repaired with placement parasitics (``scan_in[11]``
into its first flop, and the FIFO Gray pointers into their first
synchronizer stage), so that step needs a margin or a second round after
global routing. Almost all slew misses are the loads of one net with 127
loads, driven by a single BUFx10 (``place7804``), which repair_design left
as it was.

The drop with the bump feed points is a fifth of what one point per bump
gave. It is worst at the last-good macros in both rows, just over the 3%
limit, so the macro grid's straps (M5 at 2.7 um) are the next item.

Own checks
----------

``make check-clocks`` (SS only: make stopped after the SS run failed, so FF
was not run), ``make check-cells``, ``make report-sync-paths``,
``make test-scan`` and ``make handoff`` on the final database and its SPEF:

==========================================  ======  ====================  ===============
Target                                      Limit   route-taps16-fix      route-taps16-review
==========================================  ======  ====================  ===============
Insertion delay clk_lane                    350 ps  343.3 ps              360.0 ps (fail)
Insertion delay clk_half, clk_qtr           420 ps  300.5, 383.6 ps       323.8, 397.0 ps
Skew clk_lane, clk_half                     80 ps   67.6, 23.5 ps         72.7, 22.5 ps
Skew clk_qtr                                80 ps   108.8 ps (fail)       82.6 ps (fail)
clk_lane to clk_half, clk_qtr at crossings  80 ps   52.4, 60.5 ps         44.3, 66.8 ps
clk_half to clk_qtr at save and restore     30 ps   101.7 ps (fail)       95.7 ps (fail)
Macro pin to input registers                40 ps   97.5 ps (fail)        61.3 ps (fail)
SLVT share                                  35%     16.5%                 14.1%
Starting utilization                        54%     55.0%                 53.9%
==========================================  ======  ====================  ===============

Seven of the ten macros now meet the 40 ps; pair 0 (61.3 and 47.7 ps) and
the active macro of pair 3 (40.5 ps) do not. There are 8,926 hold buffers,
1,714 of them on the 383 macro input nets, at most 9 on one net. The latest
clk_lane register is ``tail.fetched_data`` behind its functional clock gate,
10 ps over the insertion target. Scan shift passed all 16 chains on the
final netlist, the clk_ring chain on port 15 among them. Both
runs/sync-paths reports were written again from this run: no false path,
and both multicycle paths tie to copy_en. The hand-off views (LEF, Liberty
at SS and FF in sessions of their own, GDS, netlist, SPEF, SDC) were
written by ``make handoff`` and were not read back by any tool.

The clock tree trial on the tree database of this run (placement
parasitics) read the macro pins up to 69.9 ps behind their registers, so
placement parasitics overstate the clock figures of the final run by about
10 to 20 ps here.
