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

Scan hold at FF is 0.9 ps worse. Its worst path, ``scan_in[8]`` into
``canceller.slice[3].output_slice.carry_row[12]$_DFF_P_/SI``, lies far from
every changed cell. Neither its cells nor its clock leaf changed, so the
difference comes from the wires of neighbours that the router moved. It
stays above zero, and no repair was made for it.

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
