Hand-off views of release 1.1 on the database of route-taps16-onepass
=====================================================================

Run handoff-bound wrote the hand-off views with the fixes of release 1.1
(design review V1, V2 and V5) on the signed database of run
route-taps16-onepass, the build of release 1.0 at commit f19c939, whose
layout release 1.1 keeps, and read them back. The sign-off report beside the
views is that of the record run of route-taps16-onepass on that database.
Commands, at ``NUM_CORES=8`` on the commit that adds the fixes:

- ``make handoff-views``: 4 min 29 s. write_timing_model's model of each
  corner, then two passes of ``flow/handoff_bound.py`` with the views
  measured under the wrapper before each;
- ``make own-checks``: the sign-off run's reports beside the views, then
  every own check, ``make handoff-check`` (about 3 min) among them;
- ``signoff run signoff/purslane_lane.toml --only rebuilt``: 5 of 5 items
  passed, the two early views among them.

Liberty views against the flat block
------------------------------------

Under the wrapper of ``tests/cases/handoff``, the late view read with
``-max`` and the early one with ``-min``, with the clocks, port delays,
drivers, loads and derates of the hand-off SDC (``reports/wrapper_ss.log``
and ``wrapper_ff.log``)::

    port budgets of purslane_lane_ss.lib and purslane_lane_ss_early.lib under the wrapper against the flat block, ps (view minus flat)
    group         flat set  view set    diff  flat hld  view hld    diff
    adc_data*        395.6     395.1    -0.5      47.5      47.0    -0.5
    tx_data*         237.6     237.1    -0.5      68.1      67.6    -0.5
    tx_valid         221.0     220.5    -0.5     155.6     155.1    -0.5
    burst_*          255.2     254.7    -0.5      34.0      33.5    -0.5
    ring_id*        3752.0    3751.5    -0.5     196.4     195.9    -0.5
    ring_in_*       3746.5    3746.0    -0.5     120.1     119.6    -0.5
    rst_*            784.0     783.5    -0.5       Inf       Inf       -
    scan_en            0.0       0.0    +0.0       0.0       0.0    +0.0
    LIST scan_in* setup: scan_in[7], scan_in[5], scan_in[3], scan_in[1] timed in the flat block, no arc in the view
    scan_in*         767.1     766.6    -0.5       Inf       Inf       -
    dac_*            423.1     422.6    -0.5      94.2      93.7    -0.5
    dec_*            208.1     207.6    -0.5     163.2     162.7    -0.5
    ring_out_*      4578.5    4578.0    -0.5      65.0      64.5    -0.5
    LIST scan_out* setup: scan_out[7], scan_out[5], scan_out[3], scan_out[1] timed in the flat block, no arc in the view
    scan_out*        693.1     692.6    -0.5       Inf      75.0       -
    wrapper purslane_lane_ss: all passed

    port budgets of purslane_lane_ff.lib and purslane_lane_ff_early.lib under the wrapper against the flat block, ps (view minus flat)
    group         flat set  view set    diff  flat hld  view hld    diff
    adc_data*        515.6     515.1    -0.5       6.5       6.0    -0.5
    tx_data*         353.4     352.9    -0.5      28.6      28.1    -0.5
    tx_valid         350.4     349.9    -0.5      82.4      81.9    -0.5
    burst_*          386.8     386.3    -0.5       5.5       5.0    -0.5
    ring_id*        4223.7    4223.2    -0.5      94.6      94.1    -0.5
    ring_in_*       4215.2    4214.7    -0.5      51.7      51.2    -0.5
    rst_*            885.3     884.8    -0.5       Inf       Inf       -
    scan_en            0.0       0.0    +0.0       0.0       0.0    +0.0
    LIST scan_in* setup: scan_in[7], scan_in[5], scan_in[3], scan_in[1] timed in the flat block, no arc in the view
    scan_in*         837.9     837.4    -0.5       Inf       Inf       -
    dac_*            520.1     519.6    -0.5      47.7      47.2    -0.5
    dec_*            365.1     364.6    -0.5      81.2      80.7    -0.5
    ring_out_*      4641.8    4641.3    -0.5      27.7      27.2    -0.5
    LIST scan_out* setup: scan_out[7], scan_out[5], scan_out[3], scan_out[1] timed in the flat block, no arc in the view
    scan_out*        830.0     829.5    -0.5       Inf      21.4       -
    wrapper purslane_lane_ff: all passed

Every group reads the flat block's slack less 0.5 ps, the margin that
``flow/handoff_bound.py`` keeps; none is kinder and none is more than
10 ps more pessimistic. ``rst_*`` and the scan ports have no hold check in
mode func. The scan ports of chains 1, 3, 5 and 7 (clk_half and clk_qtr)
have no arc in the view: write_timing_model writes none to or from the
registers of those generated clocks.

Read as write_timing_model wrote it, the model fails the same check, as it
must: at FF ``FAIL adc_data* setup: view 529.82 ps, flat 515.61 ps, 14.21 ps
kinder`` (``reports/wrapper_model_ff.log``), and at SS, in a trial on the
views of release 1.0, 20 items failed, from 4.5 ps (``ring_out_*`` setup)
to 47.0 ps (``ring_in_*`` setup) kinder, and 237 ps on ``rst_*`` setup.

What the bound moved
--------------------

Summed over the two passes, from ``reports/purslane_lane_ss.bound1.tsv``,
``bound2.tsv`` and those of FF, in ps. Output hold is the early arc's
distance below the late arc:

==============  ================  ================  ================  ================
Ports           Setup SS          Hold SS           Setup FF          Hold FF
==============  ================  ================  ================  ================
``adc_data``    +21.2 to +24.5    +20.2 to +22.8    +13.2 to +14.8    +12.3 to +14.1
``tx_data``     +21.5 to +28.3    +17.2 to +25.0    +13.5 to +16.5    +13.2 to +16.2
``tx_valid``    +26.0             +26.7             +16.9             +16.6
``burst_*``     +19.2 to +23.3    +18.3 to +22.9    +12.3 to +14.4    +11.4 to +14.5
``ring_id``     +46.4 to +47.0    +16.3 to +16.6    +24.4 to +24.6    +8.8 to +8.9
``ring_in_*``   +16.9 to +47.5    +14.2 to +18.7    +9.3 to +25.4     +7.7 to +10.7
``dac_*``       +5.7 to +7.2      -11.8 to -9.4     +2.7 to +3.9      -7.0 to -5.1
``dec_*``       +6.0 to +7.2      -11.3 to -7.9     +2.9 to +4.3      -7.0 to -4.7
``ring_out_*``  +4.6 to +5.8      -11.3 to -8.5     +2.3 to +3.4      -5.5 to -4.0
==============  ================  ================  ================  ================

An output's early arc goes into a library of its own because in a trial a
second, lower ``rising_edge`` group on the same pins in the same view did not
lower any output's hold (OpenSTA timed both setup and hold from the first
group), and an ``ocv_derate`` group on the cell with an early factor of 0.90
changed nothing either. Read as a separate
library with ``-min``, the early arcs bind output hold as the table shows.
The ``rst_*`` and scan arcs moved by up to 8.9 ns, since the flat block
bounds them by a 1.0 ns maximum delay and the view times them against the
clock.

Mode scan from the hand-off folder alone
----------------------------------------

``make handoff-check`` copied ``build/handoff`` to
``/tmp/purslane_handoff_check`` and read everything back from the copy. The
scan library lists name ``libraries/scan_asap7sc7p5t_SEQ_*.lib``, relative to
the folder. Every port's slack agreed with the signed session to 0.1 ps in
both modes at both corners, and the worst figures with sign-off: func setup
11.084 ps at SS and hold 5.482 ps at FF, scan setup 784.036 ps at SS and
hold 1.320 ps at FF. With ``libraries/`` removed from the copy the scan
read-back failed: ``Error: cannot read file
/tmp/purslane_handoff_check/handoff/libraries/scan_asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib``.

The clock tree arcs
-------------------

The views' ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on
clk_lane at SS are 197.3 and 281.0 ps; the own check gives 234.6 to 309.0 ps.
A session of its own (``scripts/probes/tree_arcs.tcl``, as an ORFS run step
at SS) read the signed database, its SPEF and the model's SDC with zero
source latency, and took the earliest and latest rising
arrival at the 6,292 clk_lane registers:

==========================================  ==================  ==================
Conditions                                  Early arrival       Late arrival
==========================================  ==================  ==================
model SDC, no derates (the model's view)    197.3 to 271.9 ps   210.1 to 281.0 ps
with the 5% derates                         187.5 to 258.3 ps   220.7 to 295.1 ps
with the derates and the BUFx4 driver       197.4 to 268.2 ps   234.6 to 309.0 ps
==========================================  ==================  ==================

The arcs are the early minimum and the late maximum without derates and with
an ideal edge at the pin; the own check takes the late arrival with both, and
its figures are the last row's.

Reports without machine paths
-----------------------------

runs/own-checks.txt and runs/sync-paths-ss.rst and -ff.rst were written again
by ``make own-checks``. They name the database as
``build/flow/results/asap7/purslane_lane/eco/6_final.odb`` and the report as
``runs/sync-paths-ss.rst``, and the own-check file no longer names a commit.
