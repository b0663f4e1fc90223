Release 1.1 in one pass from an empty build folder
==================================================

.. image:: route-taps16-v11.png

The release build of 1.1, made by one ``make signoff`` on commit d30721c from
an empty build folder and then released on the same commit. Release 1.1
keeps the RTL (frozen at 31b6518), the flow and the layout of release 1.0
(commit f19c939), and changes what the chip team receives: Liberty views
bound to the flat block with an early view per corner, the scan-mode library
copies in the hand-off folder, the read-back inside ``make signoff`` on a
copy of the hand-off folder alone, reports without machine paths, and the
integration notes (design review, section "Review of release 1.0", V1 to V6).

How it was built
----------------

A fresh clone of the repository was checked out at d30721c with no
uncommitted change, and ``build/`` was linked to a new, empty folder. In that
clone::

    make signoff NUM_CORES=12 SIGNOFF_ARGS="-j 6"
    signoff run signoff/purslane_lane.toml --release -j 6

The second command ran when the first had ended with rc 0 and ``git status``
showed the clone unchanged: the reports that ``make signoff`` writes into
runs/ came out byte for byte as committed. The layout picture was drawn from
this build (``make picture``) while the release run went on.

===========================================  ===============  ==========
Stage                                        UTC, from 12-25  Wall time
===========================================  ===============  ==========
Synthesis                                    21:38 to 21:42   4 min
Floorplan, macros, tap cells, grid           to 21:44         2 min
Placement                                    to 21:53         9 min
Clock tree and scan-mode hold repair         to 22:00         7 min
Global routing                               to 22:05         5 min
Detailed routing (0 violations)              to 22:46         40.5 min
Fill, final report, GDS                      to 22:49         3 min
Closing ECO (two routing sessions)           to 23:38         49 min
Hand-off views, bound, feed points           to 23:43         5 min
``signoff run -j 6``                         to 00:45         1 h 2 min
Own checks with the hand-off read-back       to 00:54         9 min
Whole ``make signoff``                       21:38 to 00:54   3 h 15 min
``signoff run --release -j 6``               00:54 to 01:59   1 h 5 min
===========================================  ===============  ==========

The flow ran at 12 threads. Detailed routing peaked at 34.7 GB (``Peak
memory: 34723824KB``) and ended with 716,730 um of wire and 1,062,349 vias,
as in release 1.0.

Closing ECO
-----------

The ECO gave the lines of release 1.0::

    eco_scan: round 1, 178 endpoints under 10.0 ps of hold in mode scan
    eco_scan: round 2, 9 endpoints under 10.0 ps of hold in mode scan
    eco_scan: round 3, 0 endpoints under 10.0 ps of hold in mode scan
    eco: before, setup -0.4 ps (-0.4 ps in all), hold 2.1 ps, 2 slew, 0 capacitance misses, 95496 cells
    eco: 187 delay cells on 187 scan-mode hold endpoints
    eco: after hold repair, setup 11.6 ps (0.0 ps in all), hold 5.9 ps, 0 slew, 0 capacitance misses, 95690 cells
    eco: 207 cells moved or changed, wires taken off 434 nets

Its routing log lines: the first session (19 min) ran iteration 0 to 859
violations and the first optimization iteration to 395, and stopped::

    [ERROR DRT-1231] Pin tail.fetch\[2\].bank_data\[27\]$_DFFE_PP_/SI does not have access point
    Error: eco_route.tcl, 83 eco_route.tcl: DRT-1231 on net14780, added to eco_clear_nets.txt for the next attempt

The second session (21.5 min) took that net's wires off and converged::

    eco_route: wires taken off net14780, named by DRT-1231 in an earlier attempt
    [INFO DRT-0199]   Number of violations = 384.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.

runs/eco-route-stop.rst traces the stop into the router; the restart stays.

Sign-off inside ``make signoff``
--------------------------------

``signoff run signoff/purslane_lane.toml -j 6``::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 567 s
    PASS  slack        36 of 36 items passed, 567 s
    PASS  faults       9 of 9 items passed, 1845 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS purslane_lane: 31 passed; not applicable: frozen, antenna, levels

``rebuilt`` compared the five views in views/, the two early Liberty views
among them, with the ones just built, and each is byte for byte the same.
``record`` compared the 22 figures with runs/signoff.csv, written by release
1.0, and every one agreed.

Hand-off read-back
------------------

``make handoff-check`` ran inside ``make signoff`` on a copy of the hand-off
folder outside the build tree. The netlist, SPEF and SDC reproduced every
port's slack to 0.1 ps in both modes at SS and FF, and sign-off's worst
figures: func setup 11.084 ps at SS and hold 5.482 ps at FF, scan setup
784.036 ps at SS (sign-off 784.040 ps) and hold 1.320 ps at FF, mode scan
from the library copies in ``libraries/``. The Liberty views under the
wrapper, view against flat per port group::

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

Each bad input failed as it must::

    bad input readback_port_edge: FAIL setup func SS: 21.794 ps, signed session 11.084 ps
    bad input wrapper_missing_port: FAIL wrapper: 378 wrapper ports, instance lane of purslane_lane linked
    bad input wrapper_model_ff: FAIL adc_data* setup: view 529.82 ps, flat 515.61 ps, 14.21 ps kinder
    bad input readback_without_libraries: Error: cannot read file /tmp/purslane_handoff_check/handoff/libraries/scan_asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib.

The tables are those of run handoff-bound, line for line.

Own checks
----------

All pass (runs/own-checks.txt, written by this ``make signoff`` and equal to
the committed file): 45 PASS lines of the clock, cell and synchronous path
checks at SS and FF with the figures of release 1.0, scan shift through 16
of 16 chains, and 22 PASS lines of the read-back with four LIST lines, two
at each corner, for the scan ports of chains 1, 3, 5 and 7 that have no arc
in the view of mode func. No line is FAIL.

Release run
-----------

``signoff run signoff/purslane_lane.toml --release -j 6`` on the same clean
tree of d30721c, in the build above, from 00:54 to 01:59 UTC
(2026-12-26), 1 h 5 min::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 1183 s
    PASS  slack        36 of 36 items passed, 1184 s
    PASS  ir           2 of 2 items passed, 1418 s
    PASS  faults       9 of 9 items passed, 1805 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS purslane_lane: 31 passed; not applicable: frozen, antenna, levels

Every other check passed too, none failed, and ``git status`` showed the
clone unchanged afterwards.

Before and after
----------------

===================================  ==============================  ==============================
Figure                               Release 1.0 (route-taps16-      Release 1.1 (this run)
                                     onepass)
===================================  ==============================  ==============================
Setup, func SS / scan SS             +11.1 ps / +784 ps              +11.1 ps / +784 ps
Hold, func FF / func SS / scan FF    +5.5 / +11.0 / +1.3 ps          +5.5 / +11.0 / +1.3 ps
Power, IR drop VDD / VSS             50.91 mW, 1.83% / 1.77%         50.91 mW, 1.83% / 1.77%
Die, cells, wire                     30,317 um2, 95,690, 717,126 um  30,317 um2, 95,690, 717,126 um
Views' port groups against flat      5 to 47 ps kinder (SS)          0.5 ps more pessimistic, every
                                                                     group at SS and FF
Output hold in the views             4 to 12 ps kinder               early view, 0.5 ps pessimistic
Mode scan from the hand-off folder   4,762 endpoints untimed         sign-off's 1.320 ps at FF
``make handoff-check``               fails, outside ``make signoff`` passes, inside ``make signoff``
Reports                              name build-machine paths        name repository paths
``make signoff``                     3 h 41 min with ``--record``    3 h 15 min
ECO routing                          two sessions (DRT-1231)         two sessions (DRT-1231)
===================================  ==============================  ==============================

The layout picture is byte for byte that of route-taps16-onepass.
