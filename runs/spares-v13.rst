Release 1.3: spare cells on the signed database of release 1.2
================================================================

.. image:: spares-v13.png

.. image:: spares-v13-spares.png

The spare-cell ECO of release 1.3 (the specification, section "Spare cells
(release 1.3)") on release 1.2's signed database, its views of both modes,
its sign-off and its own checks, made on 12-26 in the build of run
stepfine-v12-release's databases (releases 1.1 and 1.2 equal, byte for byte,
to that release build). The second picture marks the 40 clusters.

What was run
------------

The plan was reviewed before the script was written (the design review,
section "Review of the spare-cell plan"), and a first placement session of
the plan showed three cells of the fine step ECO left without a spare
within 45 um. The mix was changed once for that, and the goals were
committed before the first detailed routing. The first routing ran by hand
to find its time and violations. Then ``make spares NUM_CORES=12`` built the
ECO through its recipe and came out equal to it (6_final.odb, .def and .v
with equal sha256).

==================================================  ==========
Stage                                               Time
==================================================  ==========
``make spares``: scan timing before, spares session  3 min
Detailed routing of the tie nets, one session        32 min
Report, GDS, netlist, SPEF, scan timing after        12 min
``make spares-handoff-views`` (both modes)           8 min
``make signoff-spares SIGNOFF_ARGS="--release -j 4"`` 1 h 47 min
==================================================  ==========

The spares session::

    spares: before, setup 11.2 ps, hold 6.0 ps, 0 slew, 0 capacitance misses
    max displacement            4.2 u
    spares: 40 clusters, the farthest spare 4.16 um from its centre
    spares: 40 clusters, 280 tie nets
    spares: 1760 cells added
    spares: after global routing, setup 11.2 ps, hold 6.0 ps, 0 slew, 0 capacitance misses

The router started from 1,419 violations and ended at none in its eighth
iteration, with a peak of 34.8 GB::

    [INFO DRT-0199]   Number of violations = 1419.
    [INFO DRT-0199]   Number of violations = 1010.
    [INFO DRT-0199]   Number of violations = 992.
    [INFO DRT-0199]   Number of violations = 147.
    [INFO DRT-0199]   Number of violations = 23.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 05:10:42, elapsed time = 00:32:01, memory = 30293.41 (MB), peak = 34832.42 (MB)

Mode scan at FF before and after (``flow/eco_scan_timing.tcl``)::

    eco scan timing: before, tester ports referred to adapter.hold_error3[44]$_DFFE_PN_/CLK, mean clk_scan arrival 177.51 ps
    eco scan timing: before, hold 0.44 ps at FF, endpoint canceller.slice[3].output_slice.carry_row[12]$_DFF_P_/SI
    eco scan timing: before, startpoint scan_in[8], data arrival 223.62 ps, launch clock 165.21 ps at adapter.hold_error3[44]$_DFFE_PN_/CLK, capture clock 207.80 ps
    eco scan timing: after, tester ports referred to slicer.error_s7[138]$_DFF_P_/CLK, mean clk_scan arrival 177.52 ps
    eco scan timing: after, hold 1.25 ps at FF, endpoint canceller.slice[3].output_slice.carry_row[12]$_DFF_P_/SI
    eco scan timing: after, startpoint scan_in[8], data arrival 224.48 ps, launch clock 166.08 ps at slicer.error_s7[138]$_DFF_P_/CLK, capture clock 207.85 ps
    eco scan timing: after, path nets not as in the start: none

Sign-off
--------

``make signoff-spares SIGNOFF_ARGS="--release -j 4"`` ran release 1.3's
configuration as a release run, beside release 1.2's release run. Every
check passed but ``record``, since runs/signoff.csv had no row for the new
configuration::

    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL purslane_lane_spares (not signed off): 31 passed; failed: record; not applicable: antenna, levels

The 31 include ``lock`` (the locked limits compared), ``frozen`` 8 of 8,
``goals`` 12 of 12, ``faults`` 2 of 2 (each spare fault caught by ``make
check-spares``), ``rebuilt`` 9 of 9 (both modes' views), ``equiv``, ``rtl``,
``gatesim`` 24 of 24, ``drc`` and ``lvs``. The record cannot be written in a
release run, so a run of its own wrote it:

``signoff run signoff/purslane_lane_spares.toml --record -j 4`` (22:01 to
23:26 UTC, beside release 1.1's release run)::

    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       2 of 2 items passed, 190 s
    SIGNOFF PASS purslane_lane_spares: 31 passed; not applicable: antenna, levels, record

It wrote 20 rows of release 1.3's figures into runs/signoff.csv. The second
``signoff run signoff/purslane_lane_spares.toml --release -j 4`` (23:27 to
00:44 UTC, beside release 1.1's release run) compared them::

    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       2 of 2 items passed, 179 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS purslane_lane_spares: 32 passed; not applicable: antenna, levels

Release 1.2's configuration, changed by its new bench, four faults and two
goals, gave in its release run on the same build::

    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       4 of 4 items passed, 741 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS purslane_lane_stepfine: 32 passed; not applicable: antenna, levels

and its own checks passed 9 of 9 (runs/stepfine/own-checks.txt), with the
new ``make test-tables`` failing as it must on a committed ``[frozen]``
table without one removed cell::

    PASS bad input frozen_differs: failed as it must: FAIL table: build/stepfine/frozen.toml differs from the committed build/checks/tables/frozen_differs.toml

The ``[frozen]`` figures and goals:

==================  =========  ==============================================
Figure              Measured   Goal
==================  =========  ==============================================
cells_added         1,680      exactly 1,680 (sign-off leaves out the 80
                               spare tie cells, which connect to no net)
cells_removed       0          0
cells_resized       0          0
cells_moved         0          0
nets_rerouted       904        6,000 (twice the estimate of about 3,000)
==================  =========  ==============================================

The estimate of rerouted nets (0.7 neighbours for each new pin, from run
stepfine-v12) was three times too high: 904 nets, of them the 280 new tie
nets, so the router moved about 0.16 neighbours for each of the 3,920 new
pins. The ``cells_added`` goal first read 1,760, the cells of the plan. A
frozen check of the first routed database counted 1,680 with all 1,760 cells
in it, and the goal was restated after that run: the 80 spare tie cells have
no input and an open output, so they connect to no net. The frozen check
found the 80 spare flops as added registers and clock-tree sinks, the only
entries under ``except``.

Spares
------

=================================  =======  ==============  ===============  =====
Kind                               Cluster  24 tiles, one   8 ring tiles,    Total
                                            cluster each    16 clusters
=================================  =======  ==============  ===============  =====
``INVx1_ASAP7_75t_R``              3        72              48               120
``NAND2x1_ASAP7_75t_R``            3        72              48               120
``NOR2x1_ASAP7_75t_R``             2        48              32               80
``AND2x2_ASAP7_75t_R``             2        48              32               80
``OR2x2_ASAP7_75t_R``              2        48              32               80
``OR3x1_ASAP7_75t_R``              2        48              32               80
``AO21x1_ASAP7_75t_R``             3        72              48               120
``OA21x2_ASAP7_75t_R``             1        24              16               40
``OA211x2_ASAP7_75t_R``            3        72              48               120
``AO22x1_ASAP7_75t_R``             2        48              32               80
``OA22x2_ASAP7_75t_R``             1        24              16               40
``OAI21x1_ASAP7_75t_R``            2        48              32               80
``OAI22x1_ASAP7_75t_R``            1        24              16               40
``AOI21x1_ASAP7_75t_R``            1        24              16               40
``XOR2x2_ASAP7_75t_R``             1        24              16               40
``XNOR2x2_ASAP7_75t_R``            1        24              16               40
``BUFx2_ASAP7_75t_R``              2        48              32               80
``BUFx4f_ASAP7_75t_R``             1        24              16               40
``SDFHx1_ASAP7_75t_L``             2        48              32               80
``TIEHIx1_ASAP7_75t_R``            1        24              16               40
``TIELOx1_ASAP7_75t_R`` (spare)    1        24              16               40
``TIELOx1_ASAP7_75t_R`` (inputs)   7        168             112              280
=================================  =======  ==============  ===============  =====

The ring tiles are columns 4 to 7 of rows 2 and 3 (x from 123 um, y from
62 um). ``make check-spares`` on the signed database (runs/spares/own-checks.txt):

::

    PASS spare count: 1480 spares and 280 input ties in 40 clusters, 0 differences
    PASS spare kinds: 0 spare kinds on the don't-use list
    PASS don't touch: 0 cells marked don't touch
    LIST utilization: 57.4% of the core, 12896 um2 of cells (177 um2 of them spares) and 3612 um2 of macros in 28740 um2
    PASS spare inputs: 0 open inputs , 0 inputs or ties not on a spare tie net alone
    PASS spare outputs: 0 connected outputs
    PASS spare clocks: 0 spare flops clocked from a net other than their tie net
    PASS spare chains: 0 spares in scan_chains.json
    PASS spare reach: Ring interface, 4350 cells, 35.9 um to the farthest OA21x2_ASAP7_75t_R (limit 40 um)
    PASS spare reach: Canceller, 42742 cells, 32.9 um to the farthest TIELOx1_ASAP7_75t_R (limit 40 um)
    PASS spare replay: 152 of 152 cells of stepfine_changes.txt built from 162 spares within 45 um, 0 left
    PASS bad input spare open_input: failed as it must: FAIL spare inputs: 1 open inputs spare_3_1_0_nand2x1_0/B, ...
    PASS bad input spare flop_clocked: failed as it must: FAIL spare clocks: 1 spare flops clocked from a net other than their tie net spare_6_2_0_sdfhx1_0

The other units read 30.8 to 32.9 um.

Before and after
----------------

Against run stepfine-v12-release (release 1.2), from the two sign-off runs:

==========================================  ===============  ===============
Figure                                      Release 1.2      Release 1.3
==========================================  ===============  ===============
Setup, mode func, SS                        +11.2 ps         +10.1 ps
Setup, mode scan, SS                        +784 ps          +784 ps
Hold, mode func, FF / SS                    +5.7 / +11.4 ps  +5.6 / +11.3 ps
Hold, mode scan, FF                         +0.4 ps          +1.3 ps
Power on the workload *                     50.91 mW         50.92 mW
Leakage *                                   1.58 mW         1.58 mW
IR drop, VDD *                              1.83%            1.83%
Placed cells                                95,803           97,563
Cell area                                   12,720 um2       12,896 um2
Utilization, every cell                     56.8%            57.4%
Wire                                        720,014 um       721,293 um
Die                                         30,317 um2       30,317 um2
==========================================  ===============  ===============

Setup in mode func fell by 1.1 ps. Release 1.2's worst path (+11.2 ps, into
``canceller.slice[14].output_slice.y_full[20]``) reads +11.1 ps now, and the
new worst path, from the lane reset synchronizer
``clocks.lane_reset_sync.stages.q`` to the enable of the clk_qtr divider gate
``clocks.qtr_gate.gate``, went from +12.0 to +10.1 ps. Its clock arrivals are
unchanged, and its data arrives 1.9 ps later in four buffers of the lane
reset's tree: the loads of ``place11477``, ``place11474``, ``place11468`` and
``place11466`` rose by 0.11, 0.11, 0.31 and 0.15 fF, and ``place11466`` alone
took 1.1 ps more. In the DEF of the two databases the router rewired two of
their output nets (``net11476`` and ``net11467``), and the other two kept their
wires but gained capacitance, which the report does not split between wire
and coupling to the new tie nets.

Scan hold at FF rose from +0.44 to +1.25 ps on the same path as in release 1.2
(``scan_in[8]`` into ``canceller.slice[3].output_slice.carry_row[12]``), whose
nets are as in the start. The scan SDC refers the tester ports to the
register nearest the mean clk_scan arrival, which is now
``slicer.error_s7[138]`` again in place of ``adapter.hold_error3[44]``, and the
launch clock is 0.87 ps later, as the scan timing lines above show.

Views
-----

``make spares-handoff-views`` wrote the views of both modes, and ``make
handoff-check`` read them back from a copy of the hand-off folder alone
(runs/spares/handoff-wrapper.txt). Every port group of every view reads
0.5 ps below the flat block, except the ``scan_in`` and ``scan_out`` ports
of the clk_half and clk_qtr chains, which have no arc in the views of mode
func and have one in the views of mode scan. Under the hand-off SDC::

    port budgets of purslane_lane_ss.lib and purslane_lane_ss_early.lib under the wrapper against the flat block, hand-off SDC of mode func, ps (view minus flat)
    group         flat set  view set    diff  flat hld  view hld    diff
    adc_data*        394.8     394.3    -0.5      47.4      46.9    -0.5
    tx_data*         237.1     236.6    -0.5      67.5      67.0    -0.5
    tx_valid         220.2     219.7    -0.5     155.5     155.0    -0.5
    burst_*          254.9     254.4    -0.5      34.0      33.5    -0.5
    ring_id*        3746.0    3745.5    -0.5     196.2     195.7    -0.5
    ring_in_*       3740.4    3739.9    -0.5     120.4     119.9    -0.5
    rst_*            784.0     783.5    -0.5       Inf       Inf       -
    LIST scan_en: not timed, held at 0 by set_case_analysis in mode func
    scan_en      constant, not timed
    LIST scan_in* setup: scan_in[7] (clk_qtr), scan_in[5] (clk_half), scan_in[3] (clk_qtr), scan_in[1] (clk_half) timed in the flat block, no arc in the view for a chain of a divided clock
    scan_in*         766.6     766.1    -0.5       Inf       Inf       -
    dac_*            423.1     422.6    -0.5      94.7      94.2    -0.5
    dec_*            208.5     208.0    -0.5     163.8     163.3    -0.5
    ring_out_*      4577.5    4577.0    -0.5      65.2      64.7    -0.5
    LIST scan_out* setup: scan_out[7] (clk_qtr), scan_out[5] (clk_half), scan_out[3] (clk_qtr), scan_out[1] (clk_half) timed in the flat block, no arc in the view for a chain of a divided clock
    scan_out*        693.1     692.6    -0.5       Inf      75.0       -
    wrapper purslane_lane_ss: all passed

    port budgets of purslane_lane_ff.lib and purslane_lane_ff_early.lib under the wrapper against the flat block, hand-off SDC of mode func, ps (view minus flat)
    group         flat set  view set    diff  flat hld  view hld    diff
    adc_data*        515.3     514.8    -0.5       6.2       5.7    -0.5
    tx_data*         353.3     352.8    -0.5      28.4      27.9    -0.5
    tx_valid         350.1     349.6    -0.5      82.5      82.0    -0.5
    burst_*          386.8     386.3    -0.5       5.6       5.1    -0.5
    ring_id*        4221.5    4221.0    -0.5      94.5      94.0    -0.5
    ring_in_*       4213.0    4212.5    -0.5      51.8      51.3    -0.5
    rst_*            885.3     884.8    -0.5       Inf       Inf       -
    LIST scan_en: not timed, held at 0 by set_case_analysis in mode func
    scan_en      constant, not timed
    LIST scan_in* setup: scan_in[7] (clk_qtr), scan_in[5] (clk_half), scan_in[3] (clk_qtr), scan_in[1] (clk_half) timed in the flat block, no arc in the view for a chain of a divided clock
    scan_in*         837.7     837.2    -0.5       Inf       Inf       -
    dac_*            520.0     519.5    -0.5      47.8      47.3    -0.5
    dec_*            365.1     364.6    -0.5      81.4      80.9    -0.5
    ring_out_*      4640.7    4640.2    -0.5      27.8      27.3    -0.5
    LIST scan_out* setup: scan_out[7] (clk_qtr), scan_out[5] (clk_half), scan_out[3] (clk_qtr), scan_out[1] (clk_half) timed in the flat block, no arc in the view for a chain of a divided clock
    scan_out*        830.0     829.5    -0.5       Inf      21.4       -
    wrapper purslane_lane_ff: all passed

    port budgets of purslane_lane_scan_ss.lib and purslane_lane_scan_ss_early.lib under the wrapper against the flat block, hand-off SDC of mode scan, ps (view minus flat)
    group         flat set  view set    diff  flat hld  view hld    diff
    adc_data*       4475.2    4474.7    -0.5      47.3      46.8    -0.5
    tx_data*        4417.6    4417.1    -0.5      67.5      67.0    -0.5
    tx_valid        4400.7    4400.2    -0.5     155.4     154.9    -0.5
    burst_*         4435.4    4434.9    -0.5      33.9      33.4    -0.5
    ring_id*        3767.4    3766.9    -0.5     142.3     141.8    -0.5
    ring_in_*       3761.8    3761.3    -0.5      66.5      66.0    -0.5
    rst_*            784.0     783.5    -0.5       Inf       Inf       -
    LIST scan_en: not timed, held at 1 by set_case_analysis in mode scan
    scan_en      constant, not timed
    scan_in*        4418.5    4418.0    -0.5      25.1      24.6    -0.5
    dac_*           4502.7    4502.2    -0.5      94.7      94.2    -0.5
    dec_*           4388.0    4387.5    -0.5     163.9     163.4    -0.5
    ring_out_*      4534.9    4534.4    -0.5      97.9      97.4    -0.5
    scan_out*       4117.8    4117.3    -0.5     105.2     104.7    -0.5
    wrapper purslane_lane_scan_ss: all passed

    port budgets of purslane_lane_scan_ff.lib and purslane_lane_scan_ff_early.lib under the wrapper against the flat block, hand-off SDC of mode scan, ps (view minus flat)
    group         flat set  view set    diff  flat hld  view hld    diff
    adc_data*       4597.7    4597.2    -0.5       4.4       3.9    -0.5
    tx_data*        4535.7    4535.2    -0.5      26.6      26.1    -0.5
    tx_valid        4532.5    4532.0    -0.5      80.6      80.1    -0.5
    burst_*         4569.2    4568.7    -0.5       3.8       3.3    -0.5
    ring_id*        4235.0    4234.5    -0.5      57.4      56.9    -0.5
    ring_in_*       4226.4    4225.9    -0.5      14.7      14.2    -0.5
    rst_*            885.3     884.8    -0.5       Inf       Inf       -
    LIST scan_en: not timed, held at 1 by set_case_analysis in mode scan
    scan_en      constant, not timed
    scan_in*        4514.2    4513.7    -0.5       1.3       0.8    -0.5
    dac_*           4597.6    4597.1    -0.5      49.7      49.2    -0.5
    dec_*           4542.7    4542.2    -0.5      83.2      82.7    -0.5
    ring_out_*      4612.5    4612.0    -0.5      50.1      49.6    -0.5
    scan_out*       4365.3    4364.8    -0.5      57.2      56.7    -0.5
    wrapper purslane_lane_scan_ff: all passed

Scan hold at FF, the smallest figure, reads +1.3 ps flat and +0.8 ps in the
early view of mode scan at FF. In release 1.2 the same port read +0.4 ps
flat, so the view's 0.5 ps bound took it to -0.1 ps.

What was not run or failed
--------------------------

- The release needs one ``make signoff`` from an empty build folder beside
  the lock folder, with the release run inside it. This run made the ECO,
  the views, the sign-off runs and the own checks on databases of releases
  1.1 and 1.2 that run stepfine-v12-release had built, in the working build
  (its files were given dates after the checkout's, since ORFS decides by
  date and the checkout was new; no content changed, and every stage of the
  ECOs was judged by its input hashes).
- The first own-check run on release 1.3's database passed 8 of 10:
  check-clocks and the scan chain trace of test-scan failed on the 80 spare
  flops as registers with no clock and off every chain. Both scripts now
  count a spare flop apart when its clock is tied through a spare tie cell
  (commits fcdc3fe and f86b2d9), and the own checks were made again: 10 of
  10. A bad input for that branch came after them: ``make
  test-spares-check`` now also opens one spare flop's clock, which the scan
  chain trace must fail, and gave, run by itself::

      PASS bad input spare open_clock: failed as it must: FAIL clocks: 8285 scan flops each in one clock, 79 spare flops with their clock tied, not spare_2_1_0_sdfhx1_1 (no clock)

  runs/spares/own-checks.txt comes from the run before it. check-clocks
  shares the rule (scripts/spare_tie.tcl), and its own branch was not run
  on a bad input.
- Release 1.1's unchanged configuration was run again on main beside these
  runs (``make signoff-base SIGNOFF_ARGS="--release -j 4"``)::

      PASS  faults       9 of 9 items passed, 2875 s
      PASS  record       22 of 22 items passed, 0 s
      SIGNOFF PASS purslane_lane: 31 passed; not applicable: frozen, antenna, levels

  Its own checks then passed 7 of 7 (runs/own-checks.txt), and its wrapper
  tables gained mode scan (runs/handoff-wrapper.txt).
- The spare-cell ECO rerouted the nets of four buffers of the lane reset
  tree and took 1.1 ps of setup from the worst path (above). No repair runs
  in the ECO, by plan.
- The replay of the fine step ECO is greedy, most constrained cell first,
  and counts a spare of the right kind within 45 um as enough. It does not
  route the fix or time it.
