Full pass with the clock-tree rework, the denser M8 and M9 grid and the closing ECO
==================================================================================

``make final NUM_CORES=8`` from an empty build folder on commit 356f88e (the
RTL of commit bf589fb, with the divergence rule over the last four training
updates), TAPS = 16. Then ``make eco``, ``make power-sources`` and
``signoff run signoff/purslane_lane.toml --record -j 8`` on the ECO variant,
flow of commit 4e61ec8. The flow changes since run route-taps16-review are
the clock-tree hook (gate groups on a trunk of their own, macro clock pins
fed from a chosen net, the divider gate balanced at the save and restore
registers), M8 and M9 straps every 10.8 um and a hold margin of 8 ps after
the tree.

The base flow took 2 h 54 min. Global routing took 60 minutes, 50 of them in
the repair_design pass on global-route parasitics, which inserted 423
buffers on 12 nets and rerouted after every buffer. Detailed routing ended
with 0 violations after 87 minutes (28,859, 4,043, 3,103, 98, 2, 2, 0) and
32.5 GB, with 744,677 um of wire and 1,774 um on M7.

Base variant
------------

The tree meets its targets on the extracted wires for the first time, apart
from clk_lane insertion. The tree step inserted 4,410 hold buffers and the
scan-mode step 371 (8,926 routed in run route-taps16-review). The routed
base variant had these misses, read in the ECO's own sessions::

    eco_scan: round 1, 15 endpoints under 5.0 ps of hold in mode scan
    eco_scan: response_fifo.write_pointer_sync.first_stage[0]$_DFF_P_/D -11.5 ps, then 7.9 ps with HB2xp67_ASAP7_75t_R
    eco: before, setup -22.4 ps (-130.6 ps in all), hold 2.9 ps, 2 slew, 0 capacitance misses, 97619 cells

The setup misses were 14 tap3 copy registers, reached from the lane reset
synchronizer through the reset buffer tree. The two slew misses were the
``scan_mode`` inputs of the ring clock mux at 372 ps.

Closing ECO
-----------

``make eco`` sized 15 scan-mode hold chains (one delay cell each), released
``scan_mode`` for repair_design, which mended both slew misses, and mended
setup by sizing alone::

    eco: after setup repair, setup 10.3 ps (0.0 ps in all), hold 4.5 ps, 0 slew, 0 capacitance misses, 97638 cells
    eco: 28 cells moved or changed, wires taken off 66 nets
    eco: after routing, setup 10.3 ps (0.0 ps in all), hold 5.6 ps, 0 slew, 0 capacitance misses, 97639 cells

The incremental detailed routing took 40 minutes and 34.8 GB (778, 367,
365, 0 violations). The ECO session then stopped with an error after it had
written 6_1_fill.odb. Its script file had been edited and restored while the
router ran, and OpenROAD reads a script as it goes, so the rest of the old
file was read at a shifted place. The written database was checked as
routed, and its last steps (check_placement, global_connect and the routed
check) were run again on it in a session of their own. The rest of the
recipe (report, GDS, net names) was run by hand with the same commands. A
clean ``make eco`` has not been run since.

Sign-off
--------

The first sign-off run on the ECO variant passed every check and failed
only ir, slack and electrical, because their pending rows still stood. With
those rows removed, the run was made again with ``--record`` and took 27
minutes::

    SIGNOFF PASS purslane_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The design is still not signed off, because the project's own clock check
misses clk_lane insertion (below).

===========================  ====================================  ==========================
Check                        route-taps16-review                   route-taps16-closure
===========================  ====================================  ==========================
setup, func SS               -60.9 ps, 15 endpoints                +10.2 ps
hold, func FF                met                                   +5.5 ps
hold, scan FF                -29.5 ps, 9 endpoints                 +5.5 ps (SS +8.0 ps)
electrical, slew at SS       77 pins, worst 436.5 ps               pass
ir                           VDD 3.17%, VSS 3.05%                  VDD 1.82%, VSS 1.74%
power (workload, TT)         49.74 mW                              49.80 mW
wire                         720,417 um                            742,038 um
===========================  ====================================  ==========================

The worst func setup path at SS runs from the lane reset synchronizer to the
enable of the clk_half divider gate. The IR figures use 81 feed points per
net (9 bumps).

Own checks
----------

``make check-clocks``, ``make check-cells``, ``make report-sync-paths``,
``make test-scan``, ``make handoff`` and ``make test-checks`` on the ECO
database and its SPEF. Each check of ``make test-checks`` failed on its bad
input, as it must.

==========================================  ======  ====================  =====================
Target                                      Limit   route-taps16-review   route-taps16-closure
==========================================  ======  ====================  =====================
Insertion delay clk_lane                    350 ps  360.0 ps (fail)       353.0 ps (fail)
Insertion delay clk_half, clk_qtr           420 ps  323.8, 397.0 ps       358.3, 360.6 ps
Skew clk_lane, clk_half, clk_qtr            80 ps   72.7, 22.5, 82.6 ps   40.2, 25.9, 37.9 ps
clk_lane to clk_half, clk_qtr at crossings  80 ps   44.3, 66.8 ps         45.5, 45.2 ps
clk_half to clk_qtr at save and restore     30 ps   95.7 ps (fail)        28.2 ps
Macro pin to input registers                40 ps   61.3 ps (fail)        23.7 ps
Hold buffers (on macro inputs)              none    8,926 (1,714)         4,957 (519)
SLVT share                                  35%     14.1%                 14.4%
Starting utilization                        54%     53.9%                 54.5%
Cells                                       100,000 100,154               97,639
==========================================  ======  ====================  =====================

At FF the macro pins are within 11.3 ps of their registers and clk_half
and clk_qtr within 16.8 ps. Scan shift passed all 16 chains on the ECO
netlist. Both sync-paths reports were written again from this database. No
path is false, every group meets setup and hold at both corners, and both
multicycle paths tie to copy_en. The hand-off views were written and were
not read back by any tool.

The latest clk_lane register is ``tail.fetch[0].bank_data[164]``, behind
the functional gate group fed by six BUFx12 delay stages. Taking one stage
off that chain in a trial session on the base database moved that group to
328.7 ps, but then the latest ungated register
(``canceller.slice[3].output_slice.partial[4][10]``) read 350.6 ps, so the
ungated tree must come down as well. Both changes need a clock step in the
ECO, which was not run here.
