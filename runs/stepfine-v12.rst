Fine step ECO on the signed lane (release 1.2 candidate)
========================================================

.. image:: stepfine-v12.png

The first run of the fine step ECO (flow variant ``stepfine``), which gives
the LMS updates after the fourth of each training the shift ``step_fine``
(CONTROL[11:8], the specification's section "Adaptation and DC tracking").
The RTL, bench and model changes are the patches in ``eco/``, and the ECO is
``make stepfine`` on the signed database of release 1.1. The release 1.1
database was built again from an empty build folder on this machine by
``make eco NUM_CORES=12`` (03:08 to 05:58 UTC on 12-26); its hand-off views
came out byte for byte as committed in ``views/``.

``signoff run signoff/purslane_lane_stepfine.toml -j 4`` on that database
passed every check but ``record`` (31 passed; antenna and levels not
applicable), because ``runs/signoff.csv`` had no row for the configuration
yet. The ``--record -j 4`` run that followed gave::

    SIGNOFF PASS purslane_lane_stepfine: 31 passed; not applicable: antenna, levels, record

and ``signoff run signoff/purslane_lane.toml -j 4`` on the rebuilt 1.1
database, beside it, gave::

    SIGNOFF PASS purslane_lane: 31 passed; not applicable: frozen, antenna, levels

Both faults of the ECO (the switch one update early and one late) failed the
bench, as did all nine of the base configuration. These are working-tree
runs, not the release: the single ``make signoff`` of a clean checkout from
an empty build folder and ``--release`` are still to be made.

The patch
---------

The changed registers were found on generic netlists without optimization
(``flow/stepfine_generic.tcl``). Two earlier attempts on the same pair of
RTLs compared the wrong netlists:

- The mapped netlists of both releases: 6,953 endpoints differed in
  structure, because ABC maps the whole flat netlist anew.
- The generic netlists of the flow's own synthesis script: 183 registers
  differed (70 accumulators, 98 tap registers, ``adapter.saturated`` and ten
  ``slicer.dc_error_s7``), because resource sharing took other choices.

On the unoptimized netlists exactly the twelve expected registers differ, so
the ECO goes on::

    stepfine_patch: 12 changed registers, 4 new flops, 140 gates copied, 26 named nets taken from the signed database

The first routed trial added the new loads to the nets that the patch named.
One of them was the root of the lane reset, whose extra wire cost the
divider gate enables 9 ps (setup 1.9 ps in the ECO session, against 11.1 ps
before), and a hold buffer that the repair then put on a shared net took
setup to -85.1 ps. Both runs were stopped before detailed routing. The ECO
now moves each new input to the nearest buffer of its signal, and it stops
before routing if setup falls below zero::

    stepfine: before, setup 11.1 ps (0.0 ps in all), hold 5.7 ps, 0 slew, 0 capacitance misses
    stepfine: 4 flops stitched after registers.host_link\[1\]$_SDFFE_PP0P_, ahead of registers.threshold\[11\]$_SDFFE_PP0P_/SI
    stepfine: 144 cells added by the patch
    stepfine: 39 cells swept, 39 empty nets removed
    stepfine: 37 new inputs moved to a nearer buffer of their signal
    stepfine: after the patch, setup 11.1 ps (0.0 ps in all), hold -35.2 ps, 0 slew, 0 capacitance misses
    stepfine: after hold repair, setup 11.1 ps (0.0 ps in all), hold 5.7 ps, 0 slew, 0 capacitance misses
    stepfine: 152 cells added, 0 resized, 39 removed, wires taken off 277 nets

The hold miss after the patch is the new shift multiplexer from ``step``
(clk_qtr) into ``pair_step`` (clk_half), mended with 8 hold buffers.

Routing
-------

One detailed routing session converged, with no DRT-1231 stop (28 min 54 s,
peak 34.8 GB)::

    [INFO DRT-0199]   Number of violations = 1532.
    [INFO DRT-0199]   Number of violations = 415.
    [INFO DRT-0199]   Number of violations = 398.
    [INFO DRT-0199]   Number of violations = 19.
    [INFO DRT-0199]   Number of violations = 0.

The closing ECO of release 1.1, rebuilt the same day, stopped again on
``tail.fetch\[2\].bank_data\[27\]$_DFFE_PP_/SI`` and converged in its second
session, so the stop belongs to that ECO's database and not to every
incremental routing of this block.

Frozen figures
--------------

The ``[frozen]`` check keeps ports, pins, pin order, outline, placement and
clock tree against the 1.1 database, with the 4 new flops and the 39 removed
cells listed by ``flow/stepfine_frozen.py``.

=================  ======  ===================
Figure             Value   Goal
=================  ======  ===================
cells_added        152     290 at most
cells_removed      39
cells_resized      0
cells_moved        0       0
nets_rerouted      645     700 at most
=================  ======  ===================

The first goal on rerouted nets (400) counted only the 277 nets that lost
their wires. The router moved the wires of 368 neighbours as well, and the
goal now allows for them (the specification, section "Fine step ECO
(release 1.2)").

Before and after
----------------

Release 1.1 figures are from run route-taps16-v11, release 1.2 figures from
this run's sign-off report. Figures marked * rest on the typical-only view
of fakeram7_128x64.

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
Bench runs, coverage                   16 of 16, 100%  16 of 16, 100%
=====================================  ==============  ==============

Scan hold at FF is 0.9 ps worse. The next section gives its path in both
databases and what the reports show of the cause. It stays above zero, and
no repair was made for it.

Scan hold at FF
---------------

The worst scan hold path at FF is the same in both databases: ``scan_in[8]``
through ``hold16410`` and ``input242`` into
``canceller.slice[3].output_slice.carry_row[12]$_DFF_P_/SI``. The figures
below are from the sign-off reports of run stepfine-v12-release
(``build/signoff/purslane_lane`` and ``purslane_lane_stepfine``,
``timing/scan/FF``), whose databases are this run's. Our own OpenROAD
session on each database, with constraints/scan.sdc, the database's
extracted SPEF, the FF libraries and propagated clocks, gave the same slacks
(+1.3196 and +0.4361 ps).

=========================================  ========  ========  ========
Part of the path (ps)                      1.1       1.2       Change
=========================================  ========  ========  ========
Launch clock, at the tester reference      165.99    165.21    -0.78
Port to SI (driver, two buffers, wires)    58.41     58.41     0.00
Data arrival                               224.40    223.62    -0.78
Capture clock, at carry_row[12]/CLK        207.70    207.80    +0.10
Uncertainty and library hold time          15.38     15.38     0.00
Slack                                      +1.32     +0.44     -0.88
=========================================  ========  ========  ========

The data path did not change. None of its cells is in stepfine_changes.txt,
its three nets (``scan_in[8]``, ``net16409``, ``net241``) keep their wires,
and each of its delays reads the same in both reports.

The launch side lost 0.78 ps through the constraints. The scan SDC refers
every tester port to one register, the one whose clock arrival (midway
between early and late) lies nearest the mean of all clk_scan registers,
and a port's hold path launches at that register's early arrival. The
sign-off reports list every register's arrival (the ``sink`` rows of
``sta.tsv``), and the ECO moved the choice to another register:

=========================================  ==================  ==================
Clock arrival at FF (ps)                   1.1                 1.2
=========================================  ==================  ==================
Mean of the clk_scan registers             177.44              177.51
``slicer.dc_error_s7[37]``, midway         177.43 (reference)  177.59
``adapter.hold_error3[44]``, midway        177.35              177.50 (reference)
Early arrival at the reference             165.99              165.21
=========================================  ==================  ==================

The mean moved by 0.07 ps because nearly every register's clock did.
8,247 of the 8,281 registers of release 1.1 arrive more than 0.01 ps later
or earlier in release 1.2 (0.095 ps later at the median), and the four new
``step_fine`` flops, at about 169 ps, lower the mean by 0.004 ps.
``adapter.hold_error3[44]`` sits behind a clock gate, and its early arrival
lies 12.29 ps below its midway arrival, against 11.44 ps for
``slicer.dc_error_s7[37]`` in release 1.1. The new reference is 0.07 ps later
midway and 0.85 ps wider, so the launch of every port path moved 0.78 ps
earlier.

The capture clock is 0.10 ps later. Our session puts the difference at the
root of the tree, where the arrival at ``clkbuf_regs_0_clk_lane/Y`` is
0.13 ps later in release 1.2, and the sign-off report gives the load of
``clk_lane_balance_013152`` as 23.37 fF in 1.1 and 23.40 fF in 1.2.

The clock nets on both paths were rewired by the ECO's detailed routing,
though the ECO connected nothing new to them. The list of nets that
differ from release 1.1 (the after-routing run below, which compares each
net's pins and wire data) holds ``clk_lane_balance_013151`` (the root net
that ``clk_lane_balance_013152`` drives), ``clk_lane_regs``,
``clknet_0_clk_lane_regs`` and ``clknet_1_0_0_clk_lane_regs`` on the capture
path, and ``_085661_`` and ``clknet_0__085661_`` on the way to the release
1.2 reference. Of its 620 nets, 129 are clock nets, and only one of those
(``clknet_leaf_33_bursts.clk_qtr_regs``, the leaf of the new flops) gained
pins. The ECO's database before detailed routing (``5_eco_grt.odb``) still
reads +1.32 ps with the release 1.1 reference, so the loss came with
detailed routing.

As far as the reports show, then, the slack fell because the tester ports
are referred to another register, with an early clock 0.78 ps sooner, and
because the capture clock is 0.10 ps later, both after detailed routing
rewired the clock nets at the roots of the trees. The data path's delays
did not change, so no wire of a neighbour near the path shows any effect.
Why the router rewired clock nets that the ECO did not touch is not shown.

Scan timing of the ECO's databases
----------------------------------

flow/eco_scan_timing.tcl times mode scan at FF, as sign-off does, on one of
an ECO's databases, so that an ECO's recipe can log it before and after its
repair. It keeps the extraction of the start database on every net whose
pins and wires are still those of the start, estimates the others from the
placement, and lists them in the reports folder. Under ORFS it runs as the
ECO sessions do::

    make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow \
      FLOW_VARIANT=stepfine NUM_CORES=4 PURSLANE_PACKAGE= run \
      RUN_SCRIPT=$PWD/flow/eco_scan_timing.tcl RUN_LOG_NAME_STEM=6_stepfine_scan_before \
      ECO_TIMING_LABEL=before ECO_TIMING_ODB=$ECO/6_final.odb \
      ECO_TIMING_START_ODB=$ECO/6_final.odb ECO_TIMING_START_SPEF=$ECO/6_final.spef

where ``$ECO`` is release 1.1's results folder (variant eco). Standalone, it
takes ORFS's variables from the ``vars`` target and runs in ``$FLOW_HOME``::

    make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow \
      FLOW_VARIANT=stepfine PURSLANE_PACKAGE= vars
    cd $FLOW_HOME && . $OLDPWD/build/flow/objects/asap7/purslane_lane/stepfine/vars.sh && \
      ECO_TIMING_LABEL=before ECO_TIMING_ODB=... ECO_TIMING_START_ODB=... ECO_TIMING_START_SPEF=... \
      openroad -no_init -threads 4 -exit $OLDPWD/flow/eco_scan_timing.tcl

On the databases of run stepfine-v12-release it gave these lines under ORFS
(variant stepfine, 4 threads). A run took 77 to 95 s where the database is
its own start and 129 to 134 s where it is compared with another, at 1.8 and
2.3 GB at most. The standalone run of the after-repair case gave the same
lines in 130 s::

    eco scan timing: before, 95898 nets from 6_final.spef, 0 estimated from placement (0 of them clock nets, listed in eco_scan_timing_before.txt)
    eco scan timing: before, tester ports referred to slicer.dc_error_s7[37]$_DFF_P_/CLK, mean clk_scan arrival 177.44 ps
    eco scan timing: before, hold 1.32 ps at FF, endpoint canceller.slice[3].output_slice.carry_row[12]$_DFF_P_/SI
    eco scan timing: before, startpoint scan_in[8], data arrival 224.40 ps, launch clock 165.99 ps at slicer.dc_error_s7[37]$_DFF_P_/CLK, capture clock 207.70 ps
    eco scan timing: before, path nets not as in the start: none

    eco scan timing: after_repair, 95731 nets from 6_final.spef, 280 estimated from placement (1 of them clock nets, listed in eco_scan_timing_after_repair.txt)
    eco scan timing: after_repair, tester ports referred to slicer.dc_error_s7[37]$_DFF_P_/CLK, mean clk_scan arrival 177.43 ps
    eco scan timing: after_repair, hold 1.32 ps at FF, endpoint canceller.slice[3].output_slice.carry_row[12]$_DFF_P_/SI
    eco scan timing: after_repair, startpoint scan_in[8], data arrival 224.40 ps, launch clock 165.99 ps at slicer.dc_error_s7[37]$_DFF_P_/CLK, capture clock 207.70 ps
    eco scan timing: after_repair, path nets not as in the start: none

    eco scan timing: after_routing, 95391 nets from 6_final.spef, 620 estimated from placement (129 of them clock nets, listed in eco_scan_timing_after_routing.txt)
    eco scan timing: after_routing, tester ports referred to registers.threshold[5]$_SDFFE_PP0P_/CLK, mean clk_scan arrival 215.37 ps
    eco scan timing: after_routing, hold -21.24 ps at FF, endpoint bursts.link_s1[1]$_DFF_P_/D
    eco scan timing: after_routing, startpoint burst_link[1], data arrival 237.05 ps, launch clock 195.99 ps at registers.threshold[5]$_SDFFE_PP0P_/CLK, capture clock 246.49 ps
    eco scan timing: after_routing, path nets not as in the start: bursts.clk_qtr, bursts.clk_qtr_regs, clk_lane_balance_013151, clk_lane_regs, clknet_0_bursts.clk_qtr_regs, clknet_0_clk_lane_regs, clknet_1_1_0_clk_lane_regs, net13149, net13150

    eco scan timing: after_routing_own, 96011 nets from 6_final.spef, 0 estimated from placement (0 of them clock nets, listed in eco_scan_timing_after_routing_own.txt)
    eco scan timing: after_routing_own, tester ports referred to adapter.hold_error3[44]$_DFFE_PN_/CLK, mean clk_scan arrival 177.51 ps
    eco scan timing: after_routing_own, hold 0.44 ps at FF, endpoint canceller.slice[3].output_slice.carry_row[12]$_DFF_P_/SI
    eco scan timing: after_routing_own, startpoint scan_in[8], data arrival 223.62 ps, launch clock 165.21 ps at adapter.hold_error3[44]$_DFFE_PN_/CLK, capture clock 207.80 ps
    eco scan timing: after_routing_own, path nets not as in the start: none

==================================  =================  ==========  ==========
Database                            Extraction         Script      Sign-off
==================================  =================  ==========  ==========
1.1, ``6_final.odb``                its own            +1.32 ps    +1.3 ps
1.2, ``5_eco_grt.odb``              1.1's, 280 est.    +1.32 ps
1.2, ``6_final.odb``                1.1's, 620 est.    -21.24 ps   +0.4 ps
1.2, ``6_final.odb``                its own            +0.44 ps    +0.4 ps
==================================  =================  ==========  ==========

The third row does not stand for the database. Its estimated nets include
129 clock nets, the roots of the clk_lane, ring, clk_half and clk_qtr trees
among them, whose placement estimates put
the mean clock arrival at 215.37 ps and the tester reference on
``registers.threshold[5]``, far from sign-off's. After detailed routing the
script must therefore be given the routed database's own extraction, as in
the last row. Before the routing, the ECO's new and rewired nets are 280,
one of them a clock net (the leaf of the new flops).

A missing file ends the run with a FAIL line and a non-zero exit, as does a
scan SDC without the tester clock (tests/cases/eco_scan_timing/no_clock.sdc)::

    eco scan timing: missing_spef, FAIL: cannot read ECO_TIMING_START_SPEF (build/flow/results/asap7/purslane_lane/eco/6_final.spef.missing)
    make: *** [Makefile:839: run] Error 1

    eco scan timing: no_clock, 95898 nets from 6_final.spef, 0 estimated from placement (0 of them clock nets, listed in eco_scan_timing_no_clock.txt)
    eco scan timing: no_clock, FAIL: no hold path in mode scan
    make: *** [Makefile:839: run] Error 1

The script is not yet called from ``make stepfine``, so the ECO's own log
does not show these lines, and the ECO session itself still times mode func
only.

Own checks
----------

``make stepfine-own-checks`` wrote runs/stepfine/own-checks.txt, ``8 of 8
own checks passed``, and ``make own-checks`` on the 1.1 database 7 of 7.
On the ECO's database:

- clk_lane latency 234.8 to 309.0 ps, clk_half 291.1 ps, clk_qtr 303.2 ps
  with 883 sinks (4 more); skew 74.2, 22.9 and 40.8 ps; crossings 40.3 and
  28.8 ps; clk_half to clk_qtr 27.9 ps at SS and 20.5 ps at FF; macro pin
  30.0 ps; SLVT 15.0% of 95,803 cells;
- the synchronous path report at SS and FF (runs/stepfine/), with 239
  endpoints from clk_lane into clk_qtr (4 more, the new flops' reset) and
  still two exceptions, both tied to ``copy_en``;
- the scan chain table (runs/stepfine/scan-chains.rst): chain 7, clk_qtr,
  now 439 flops and still inverted, and the shift through all 16 chains;
- the four-state run of the patched RTL;
- the hand-off read-back of the views in views/stepfine/. Every port group
  reads the flat block's slack less 0.5 ps at SS and FF, setup and hold
  (runs/stepfine/handoff-wrapper.txt). At FF:

  ==========  ========  ========  ========  ========
  Group       Flat set  View set  Flat hld  View hld
  ==========  ========  ========  ========  ========
  adc_data*   515.5     515.0     6.4       5.9
  tx_data*    353.4     352.9     28.5      28.0
  burst_*     386.9     386.4     5.7       5.2
  ring_in_*   4213.4    4212.9    51.7      51.2
  dac_*       520.2     519.7     47.7      47.2
  dec_*       365.0     364.5     81.3      80.8
  ==========  ========  ========  ========  ========

Not run yet
-----------

The release build itself: one ``make signoff`` of the release commit from
an empty build folder and ``--release`` of both configurations.
