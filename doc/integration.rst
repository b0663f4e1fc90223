=============================
Purslane-EC lane integration
=============================

``purslane_lane`` is delivered as a hard block of 246.24 um by 123.12 um in
ASAP7, built flat with ten fakeram7_128x64 macros inside. It has 379 signal
pins on the four edges and takes its supply on M9 straps from the chip's
bumps. The chip times it in two modes, func at 1.0 GHz and scan shift at
100 MHz, at SS and at FF. The ports and the host's rules are given in the
document "Purslane-EC lane interface", and the design behind them in the
document "Purslane-EC lane specification".

Release 2.0 is a new layout of the lane from its RTL, which now holds the fine
step (CONTROL[11:8], added in release 1.2) and the register ring's reset
handshake as the interface states it, with the 1,760 spare cells of release
1.3 placed by the flow. The outline, supply straps and floorplan are those of
the earlier releases, and every pin keeps its edge, its layer and the bit
order of its bus, but the pin placer has placed the port groups anew along
each edge. 232 of the 379 signal pins therefore lie elsewhere than in the LEF
of releases 1.0 to 1.3 (``dac_data`` moved from y = 74.5 um to 4.0 um on the
west edge, for example), and a chip floorplan made from that LEF does not
fit. Every cell, clock tree and scan chain is placed anew.

The figures and tables below are those of run layout-v22 (runs/layout-v22.rst),
the latest run of release 2.0, unless another run is named. It keeps the
base variant of run layout-v21 and changes only the closing ECO, which adds
a second repair round on global routes, and its database is the closing
ECO's ``6_final.odb`` with ``6_final.spef``. The release run, one ``make
signoff`` of commit 813ae5c from an empty build folder (run
layout-v22-release), built the same database and the same LEF and Liberty
views byte for byte, and signed them off. ``make signoff-views`` wrote the
hand-off folder ``build/handoff`` from that database, and ``views/`` holds
copies of its LEF and Liberty views. The constraint, clock arc and port slack
figures are read from the hand-off SDC, Liberty and report files, the read-backs from
``reports/readback_*.log`` and runs/handoff-wrapper.txt (``make
handoff-check``), the tree and spare figures from runs/own-checks.txt (``make
own-checks``), the scan chains from runs/scan-chains.rst (``make
scan-table``), and the power and IR figures from the report of the run's
sign-off (``signoff run --record``), which ``make handoff-reports`` copies
beside the views. Three figures come from OpenSTA and OpenROAD sessions of
our own on a copy of the hand-off folder, and are named where they are used.
The netlist, SPEF and SDC reproduce sign-off's slack in both modes at SS and
FF, from a copy of the hand-off folder alone.

The sign-off run gave SIGNOFF PASS. 30 of its checks passed, and frozen,
antenna, levels and record did not apply. ``make own-checks`` passed 9 of 9
after it.

Views
=====

``make handoff`` writes every view from the final database into
``build/handoff``, and ``make handoff-check`` reads them back from a copy of
that folder alone; ``make signoff`` runs both. The abstract and the Liberty
views are also kept under ``views/``, and every sign-off run checks that the
ones its configuration names equal the ones just built.

=================================  =====================================================  ==========================
File                               Contents                                               Written by
=================================  =====================================================  ==========================
``6_final.gds``                    Layout with fill, kit cells and macros merged          ``make eco``
``6_final.v``                      Flat netlist, power pins left out                      ``make eco``
``6_final.spef``                   Parasitics of every routed net, one RC corner          ``make eco``
``purslane_lane_func_ss.sdc``,     Constraints of mode func at SS and at FF, port         ``flow/handoff_sdc.tcl``
``purslane_lane_func_ff.sdc``      budgets as numbers
``purslane_lane_scan_ss.sdc``,     Constraints of mode scan at SS and at FF               ``flow/handoff_sdc.tcl``
``purslane_lane_scan_ff.sdc``
``purslane_lane_ss.libs``,         The kit Liberty files each corner was timed with,      ``flow/handoff_sdc.tcl``
``purslane_lane_ff.libs``          below the kit root ``$ASAP7_KIT``
``purslane_lane_scan_ss.libs``,    The same for mode scan, the sequential libraries       ``flow/handoff_sdc.tcl``
``purslane_lane_scan_ff.libs``     replaced by the copies in ``libraries/``
``libraries/scan_*SEQ*.lib``       Kit sequential libraries with the clock gates' scan    ``flow/scan_libraries.tcl``
                                   condition taken off (see `Known weaknesses`_)
``views/purslane_lane.lef``        Abstract: pins, supply straps, blockage                ``flow/handoff.tcl``
``views/purslane_lane_ss.lib``,    Timing view of mode func at SS and at FF, late arcs:   ``flow/handoff.tcl``,
``views/purslane_lane_ff.lib``     read alone or with ``-max``                            ``flow/handoff_bound.py``
``views/purslane_lane_ss_early``   Early arcs of the same view, read with ``-min``        ``flow/handoff.tcl``,
``.lib``, ``..._ff_early.lib``                                                            ``flow/handoff_bound.py``
``purslane_lane_scan_ss.lib``,     Timing view of mode scan at SS and at FF, late arcs    ``flow/handoff.tcl``,
``purslane_lane_scan_ff.lib``                                                             ``flow/handoff_bound.py``
``..._scan_ss_early.lib``,         Early arcs of the view of mode scan                    ``flow/handoff.tcl``,
``..._scan_ff_early.lib``                                                                 ``flow/handoff_bound.py``
``reports/timing_*.rpt``           Slack summary, worst path of each group, port budgets  ``flow/handoff_sdc.tcl``
``reports/VDD.log``, ``VSS.log``   Static IR drop of each supply                          sign-off command
``reports/crossings.tsv``          Every clock-domain crossing and its scheme             sign-off command
=================================  =====================================================  ==========================

The netlist, SPEF and SDC are the sign-off view. Timed together with the
listed Liberty files by OpenSTA on a copy of the hand-off folder (the
read-back logs ``reports/readback_*.log``), they give:

==============  ==========  ==========  =====================================
Mode, corner    Setup       Hold        Sign-off report beside the views
==============  ==========  ==========  =====================================
func SS         11.660 ps   17.478 ps   setup 11.660 ps
func FF         329.674 ps  7.682 ps    hold 7.682 ps
scan SS         857.799 ps  17.478 ps   setup 857.800 ps
scan FF         929.261 ps  5.813 ps    hold 5.813 ps
==============  ==========  ==========  =====================================

Setup in mode func at SS is met by 11.7 ps on a register to register path
of clk_lane in the tail buffer, from ``tail.replay_base[4]`` to
``tail.fetched_data[2]`` (``reports/timing_func_ss.rpt``). No port slack and
no arc of the views holds that path, so a chip session timed with the views
does not show it.

Every port's setup and hold slack agrees with the flow's session on the
database to 0.1 ps in each of the four. Mode scan must be timed with the
clock gates' CLK to GCLK arc enabled while ``scan_en`` is high, as described
under `Known weaknesses`_. The files ``purslane_lane_scan_ss.libs`` and
``purslane_lane_scan_ff.libs`` therefore name the copies in ``libraries/``
that do so.

The library lists name no path of the machine that built them. A kit file
is named below the kit root as ``$ASAP7_KIT/lib/NLDM/...``, and the reader
sets the environment variable ASAP7_KIT to the ``flow/platforms/asap7``
folder of its own OpenROAD-flow-scripts installation. The copies in
``libraries/`` are named relative to the hand-off folder. ``make
handoff-check`` reads a copy of the folder with ASAP7_KIT set explicitly,
and it must fail on the same copy with ASAP7_KIT unset (``FAIL libraries:
ASAP7_KIT is not set``) and on a copy without ``libraries/``. A timer needs
nothing else than these files and the kit, for example in OpenSTA at SS from
the hand-off folder (``scripts/handoff_readback.tcl`` does the same)::

    foreach entry [split [string trim [read [open purslane_lane_ss.libs]]] \n] {
      read_liberty [string map [list {$ASAP7_KIT} $::env(ASAP7_KIT)] $entry]
    }
    read_verilog 6_final.v
    link_design purslane_lane
    read_spef 6_final.spef
    read_sdc purslane_lane_func_ss.sdc
    report_checks -path_delay max

The LEF and Liberty views serve floorplanning and chip timing with the block
as one cell. Each mode has its own views at each corner, and a chip session
times one mode at one corner with that mode's views, SDC and library list:

=====  ======  ===============================  =====================================  ============================================================
Mode   Corner  Late view (setup)                Early view (hold)                      Block SDC and library list
=====  ======  ===============================  =====================================  ============================================================
func   SS      ``purslane_lane_ss.lib``         ``purslane_lane_ss_early.lib``         ``purslane_lane_func_ss.sdc``, ``purslane_lane_ss.libs``
func   FF      ``purslane_lane_ff.lib``         ``purslane_lane_ff_early.lib``         ``purslane_lane_func_ff.sdc``, ``purslane_lane_ff.libs``
scan   SS      ``purslane_lane_scan_ss.lib``    ``purslane_lane_scan_ss_early.lib``    ``purslane_lane_scan_ss.sdc``, ``purslane_lane_scan_ss.libs``
scan   FF      ``purslane_lane_scan_ff.lib``    ``purslane_lane_scan_ff_early.lib``    ``purslane_lane_scan_ff.sdc``, ``purslane_lane_scan_ff.libs``
=====  ======  ===============================  =====================================  ============================================================

Every view holds one cell named ``purslane_lane``, in a library named after
the file (``purslane_lane_scan_ss`` for ``purslane_lane_scan_ss.lib``), so a
session reads the views of one mode and corner only. The block SDC and the
library list name what the block's own ports and clocks were timed with. A
chip timer reads the late view for setup and the early view for hold, in
OpenSTA at SS in mode func::

    read_liberty -max purslane_lane_ss.lib
    read_liberty -min purslane_lane_ss_early.lib

The late view read alone gives the right setup and input hold, but reads the
outputs' hold 7 to 18 ps kinder than the block (a session of our own of
``scripts/handoff_wrapper.tcl`` with ``READBACK_EARLY=none``). Under the
wrapper of ``tests/cases/handoff``, with the clocks, port delays, drivers,
loads and 5% derates of the hand-off SDC, every port group reads the flat
block's slack less 0.5 ps (runs/handoff-wrapper.txt, which ``make
handoff-check`` writes from the logs ``reports/wrapper_*.log``):

==============  ==================  ==================  ==================  ==================
Ports           Setup SS            Hold SS             Setup FF            Hold FF
                (view / flat)       (view / flat)       (view / flat)       (view / flat)
==============  ==================  ==================  ==================  ==================
``adc_data``    350.4 / 350.9       62.5 / 63.0         500.6 / 501.1       7.2 / 7.7
``tx_data``     234.0 / 234.5       34.8 / 35.3         333.0 / 333.5       13.3 / 13.8
``tx_valid``    201.1 / 201.6       156.5 / 157.0       343.8 / 344.3       85.5 / 86.0
``burst_*``     238.1 / 238.6       47.0 / 47.5         379.1 / 379.6       13.9 / 14.4
``ring_id``     3647.2 / 3647.7     255.6 / 256.1       4166.2 / 4166.7     122.8 / 123.3
``ring_in_*``   3487.5 / 3488.0     160.4 / 160.9       4101.3 / 4101.8     77.5 / 78.0
``rst_*``       857.3 / 857.8       none                928.8 / 929.3       none
``dac_*``       409.4 / 409.9       103.6 / 104.1       502.8 / 503.3       53.6 / 54.1
``dec_*``       183.7 / 184.2       180.9 / 181.4       346.6 / 347.1       92.3 / 92.8
``ring_out_*``  4580.6 / 4581.1     64.4 / 64.9         4642.8 / 4643.3     27.3 / 27.8
==============  ==================  ==================  ==================  ==================

``write_timing_model`` builds its model without the SDC's derates (the model
written from an SDC without them is the same file, runs/handoff-readback.rst),
writes each input's setup and hold as one scalar at the port's ideal edge and gives each output
one clock-to-output arc. ``flow/handoff_bound.py`` therefore moves each port
arc of that model until the wrapper reads the port's flat slack less 0.5 ps,
in two passes. At SS the inputs' setup constraints rose by 19.7 to 58.4 ps
and their hold constraints by 15.6 to 27.6 ps, the outputs' late arcs by 5.6
to 8.5 ps, and the outputs' early arcs were moved 7.3 to 15.1 ps below the
model's arc. At FF the inputs moved by 9.0 to 30.3 ps, the late arcs by 2.5
to 5.4 ps, and the early arcs 3.7 to 9.0 ps below the model's arc. These are
the shifts of ``reports/purslane_lane_ss.bound1.tsv`` and ``bound2.tsv`` (and
of the same files at FF) summed for each functional port, and the second
pass moved no arc by more than 0.001 ps. The arcs are exact only under the
conditions of the hand-off SDC, which are therefore conditions of the views'
use: the drivers and loads of `Port budgets`_, the clock pins' drivers among
them, the SDC's 5% derates, and the neighbours' clock edge at the balance
target of `Clocks and latency`_.

The views of mode scan
----------------------

The views of mode scan time scan shift at the chip: ``clk_lane`` carries the
tester's 100 MHz clock (clk_scan), ``scan_mode`` and ``scan_en`` are held
high, and every data port has the tester's 5.0 ns budget of `Scan`_. They
are written the same way as those of mode func, from the scan hand-off SDC
of the corner without its driving cells, in a session of their own for each
corner. That session reads the copies of the sequential libraries in
``libraries/``. With the kit's files no clock edge passes a clock gate
while ``scan_en`` is high, and the model would have no arc on the scan ports
of the chains behind the divider gates and the ring clock (the clk_half,
clk_qtr and clk_ring chains of the scan chain table). With the copies, every
chain's ``scan_in`` and ``scan_out`` has its arc against ``clk_lane``, all
16 chains included, and only ``clk_ring``, ``scan_mode`` and ``scan_en``
have none.

``flow/handoff_bound.py`` binds them to the flat block's port slack in mode
scan (``reports/purslane_lane_scan_ss.ports.tsv`` and ``_ff.ports.tsv``)
under the wrapper with the scan hand-off SDC, as it binds the views of mode
func, so no port group reads kinder than the flat block in mode scan. The
reset pins keep the 1.0 ns maximum delay of the flat block as a setup
constraint against ``clk_lane``, and have no hold arc. A port whose flat
slack is below the 0.5 ps margin reads a small miss in the views that the
block does not have. No port comes that close in run layout-v22. The worst
scan hold, that of ``scan_in[8]`` at FF, is 5.8 ps in the flat block and
5.3 ps in the views (``reports/wrapper_scan_ff.log``). ``make
handoff-check`` reads the views of mode scan back under the wrapper at SS
and FF (``reports/wrapper_scan_ss.log`` and ``wrapper_scan_ff.log``, whose
tables go into the report excerpt with those of mode func). It fails on a
group kinder than the flat block and on any scan port without an arc, and
it must fail on ``write_timing_model``'s model of mode scan at SS read
unbound, and on a copy of the view at FF without the arcs of the
``scan_in`` of the first clk_half or clk_qtr chain in the scan chain table.

Clocks and latency
==================

The SDC files are written from the flow's session on the final database,
with the tree in place. Every clock is propagated from its pin with zero
source latency, so the chip timer must propagate the block's clocks through
the netlist and SPEF. The port budgets of the specification count from the
mean clock arrival at the block's registers. The hand-off SDC therefore
counts each port delay from the clock edge at the clock pin and adds the
arrival at one register nearest that mean (a late arrival for ``-max`` and an early one for ``-min``, derates
included):

===========  ============  ==============  ===============  ==============  ==============
Clock        Pin           Middle at SS    Reference SS     Middle at FF    Reference FF
===========  ============  ==============  ===============  ==============  ==============
clk_lane     west, M4      267.6 ps        245.9 / 289.3    178.6 ps        166.6 / 190.6
clk_ring     north, M5     162.7 ps        149.4 / 176.0    95.0 ps         87.7 / 102.2
clk_scan     ``clk_lane``  270.3 ps        251.3 / 289.4    178.1 ps        166.3 / 189.8
===========  ============  ==============  ===============  ==============  ==============

The reference columns give the early and late arrival in ps at the reference
register, from the references tables of ``build/handoff/reports``, and the
middle columns the midpoint of the two. The registers are
``tail.fetch[2].bank_data[47]`` at SS and
``canceller.slice[9].output_slice.partial[2][0]`` at FF for clk_lane,
``canceller.slice[15].output_slice.partial[3][0]`` at SS and
``canceller.slice[6].output_slice.y_full[13]`` at FF for clk_scan, and
``node.record_addr[1][0]`` for clk_ring at both corners. For example, the
func SDC at SS sets ``adc_data`` to ``-max 639.3`` (350 + 289.3) and
``dac_data`` to ``-max 60.7`` (350 - 289.3).

The chip tree is balanced to one target for each clock, the middle column
above. The neighbouring converters, framer and MAC must see their clock
edge 267.6 ps after the chip's edge reaches ``clk_lane`` at SS and 178.6 ps
at FF, and the next ring nodes theirs 162.7 ps and 95.0 ps after it reaches
``clk_ring``. The first lines of every hand-off SDC repeat the targets of
its corner. With the neighbours' edge there, the 350 ps and 450 ps budgets
hold as the specification derives them, and a chip tree that delivers it
earlier or later shifts every port budget of that clock by the difference.
The targets count from the edge as it enters the BUFx4_ASAP7_75t_L that the
SDC puts on each clock pin, so that driver's own delay is inside them (see
`Port budgets`_).

``make handoff-check`` reads the views back once more with the neighbours'
edge at the target, derated by the SDC's 5% (254.3 ps early and 281.0 ps
late on clk_lane at SS, 169.7 ps and 187.5 ps at FF), against the flat block
timed the same way (runs/handoff-wrapper.txt). Every port group again reads
the flat block's slack less 0.5 ps. The inputs of clk_lane gain 8.3 ps at SS
and 3.0 ps at FF over the tables above, those of clk_ring 5.2 ps and 2.5 ps,
and the outputs of each clock lose as much. The tightest hold is then that
of ``adc_data`` at FF, 10.7 ps flat and 10.2 ps in the views.

The Liberty views' ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
are not for the chip's tree balance. On clk_lane they are 209.7 and 294.5 ps
at SS and 129.9 and 211.3 ps at FF, the earliest early and the latest late
arrival at the 6,293 clk_lane registers as ``write_timing_model`` times them,
without derates and from an ideal edge at the pin. A chip tree balanced to
their middle would deliver the neighbours' edge 15.5 ps early at SS and
8.0 ps at FF, more than the hold slack of ``adc_data`` at FF (7.7 ps). A
tool that takes a block's insertion delay from these arcs must be given the
target above instead. Chip timing does not need them, because the views'
port arcs already hold the block's own tree latency, derated.

The block's own tree ends at most 323.3 ps after ``clk_lane`` at SS
(``canceller.slice[3].output_slice.partial[3][12]``, runs/own-checks.txt),
against the specification's 350 ps. The divided clocks clk_half and clk_qtr
are generated inside on the divider gate outputs and reach their registers
within 304.8 and 302.3 ps. The own check counts the late arrival with the 5%
derate and the BUFx4 driver of the SDC at the pin, 248.0 to 323.3 ps. In an
OpenSTA session of our own on the hand-off netlist and SPEF at SS, which
times the registers as ``scripts/probes/tree_arcs.tcl`` does on the
database, the latest arrival moved from the arcs' 294.5 ps to 309.2 ps with
the derates and to 323.3 ps with the driver as well.

Pins
====

Every signal pin is a stub of 0.024 um by 0.084 um on the block edge, and
every edge port is registered at its pin.

=====  =====  ======  =====================================================================
Edge   Layer  Pins    Ports
=====  =====  ======  =====================================================================
West   M4     163     ``clk_lane``, ``rst_lane_n``, ``adc_data[127:0]``, ``dac_data[31:0]``,
                      ``dac_valid``
East   M4     76      ``tx_data[31:0]``, ``tx_valid``, ``dec_data[31:0]``, ``dec_valid``,
                      ``burst_load``, ``burst_link[6:0]``, ``burst_rx``, ``burst_train``
North  M5     106     ``clk_ring``, ``rst_ring_n``, ``ring_id[5:0]``, ``ring_in_flit[47:0]``,
                      ``ring_in_valid``, ``ring_out_flit[47:0]``, ``ring_out_valid``
South  M5     34      ``scan_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
=====  =====  ======  =====================================================================

The abstract blocks M1 to M9 over the whole outline, so no chip wire may
cross the block.

Port budgets
============

The budgets assume a BUFx4_ASAP7_75t_L driving every input, the clock
pins ``clk_lane`` and ``clk_ring`` included, 4 fF on ``dac_data`` and
``dac_valid`` (the converters abut the west edge) and 10 fF on every other
output. Another driver or a larger load changes the edge rate at the pin and
is not covered. The slack left inside the block is the worst port slack of
each group in the hand-off session of mode func
(``reports/purslane_lane_func_ss.ports.tsv`` and ``_ff.ports.tsv``):

==================  ==========  ==========  ==========  ==========  ==========
Ports               Budget      Setup SS    Hold SS     Setup FF    Hold FF
==================  ==========  ==========  ==========  ==========  ==========
``adc_data``        350 ps      350.9 ps    63.0 ps     501.1 ps    7.7 ps
``dac_*``           350 ps      409.9 ps    104.1 ps    503.3 ps    54.1 ps
``tx_data``         450 ps      234.5 ps    35.3 ps     333.5 ps    13.8 ps
``tx_valid``        450 ps      201.6 ps    157.0 ps    344.3 ps    86.0 ps
``burst_*``         450 ps      238.6 ps    47.5 ps     379.6 ps    14.4 ps
``dec_*``           450 ps      184.2 ps    181.4 ps    347.1 ps    92.8 ps
``ring_in_*``       5.0 ns      3488.0 ps   160.9 ps    4101.8 ps   78.0 ps
``ring_out_*``      5.0 ns      4581.1 ps   64.9 ps     4643.3 ps   27.8 ps
==================  ==========  ==========  ==========  ==========  ==========

Every ``-min`` budget is 0, so the hold column is what a neighbour may arrive
early (inputs) or take away (outputs) at that corner. ``rst_lane_n``,
``rst_ring_n``, ``scan_in`` and ``scan_out`` are bounded by a 1.0 ns maximum
delay that ignores clock latency, and carry no hold check in mode func.
``scan_mode`` and ``scan_en`` are held at 0 by case analysis in mode func
and are not timed there.

The clock pin's driver matters most, because it moves the whole tree. With
a BUFx2_ASAP7_75t_R on ``clk_lane`` and the port delays unchanged, the flat
block's input hold falls by 14.4 ps at SS and 5.9 ps at FF, which leaves
``adc_data`` 1.8 ps of hold at FF. The views follow only part of that. They
read input hold and output setup 3.6 ps kinder than the flat block at SS and
0.9 ps at FF, and the setup of ``rst_*`` and ``scan_in`` 8.8 ps kinder at SS
(runs/handoff-wrapper.txt). The chip must therefore drive ``clk_lane`` as a
BUFx4_ASAP7_75t_L does, or add the other driver's extra delay to the
balance target and time the block from its netlist and SPEF.

Supply
======

The supply pins are the block's M9 straps, 1.6 um wide on a 10.8 um pitch
from y = 2.151 um to 120.969 um: 22 VDD and 23 VSS. The IR figure assumes
flip-chip bumps on a 43.2 um checkerboard, VDD and VSS alternating, each on a
16 um pad over one strap of its own net. That is 9 bumps a net, and each
feeds its strap at nine points 2 um apart, 81 feed points a net. The points
are listed in ``signoff/purslane_lane.power.toml``. The Liberty views declare
VDD and VSS as supply pins (``pg_pin``) at the corner's nominal voltage. At
0.7 V and the workload's 50.92 mW, of which 33.12 mW are the macros', the
static drop is:

======  ===========  ========  ==========================================================
Net     Worst drop   Share     Worst point
======  ===========  ========  ==========================================================
VDD     12.8 mV      1.83%     macro ``snapshots.g_pair[4].u_active.u_macro`` at (136.5, 13.0)
VSS     12.4 mV      1.77%     macro ``snapshots.g_pair[0].u_last_good.u_macro`` at (98.0, 109.8)
======  ===========  ========  ==========================================================

The figure is sign-off's static analysis at TT and 0.7 V, with the power of
the workload in mode func at TT, and each feed point held at the ideal
supply. It is therefore a rule of the interface that the chip's bumps sit
over the block's straps as above, VDD and VSS alternating on the 43.2 um
checkerboard, and feed each strap directly. The specification allows 3% per
rail, so the chip's grid, bumps and package above the feed points may drop
at most 1.17% of VDD (8.2 mV) and 1.23% of VSS (8.6 mV) at the block. A chip
that feeds the straps at fewer points, or only at the edges, or drops more
above them, takes the total over 3%. The worst points are the macro pins of
the south and north rows.

Scan
====

Scan shift runs with ``scan_mode`` and ``scan_en`` held high and ``clk_lane``
at 100 MHz (clk_scan), which then clocks every flop, every divider output and
the ring domain. The tester has 5.0 ns of the 10 ns period at every port, in
both directions, counted like the func budgets from the mean clock arrival.
The macros are not written while ``scan_en`` is high. There are 16 chains,
``scan_in[i]`` to ``scan_out[i]``, each inside one functional domain. Their
table is written from the final database by ``make scan-table``
(runs/scan-chains.rst), and is quoted here:

=====  ========  =====  =============
Chain  Domain    Flops  Output
=====  ========  =====  =============
0      clk_lane  572    as shifted in
1      clk_qtr   441    inverted
2      clk_lane  572    as shifted in
3      clk_lane  572    as shifted in
4      clk_qtr   441    inverted
5      clk_lane  572    as shifted in
6      clk_lane  572    as shifted in
7      clk_lane  572    as shifted in
8      clk_lane  572    as shifted in
9      clk_lane  573    inverted
10     clk_half  416    as shifted in
11     clk_lane  572    as shifted in
12     clk_lane  572    as shifted in
13     clk_half  417    inverted
14     clk_lane  572    as shifted in
15     clk_ring  290    as shifted in
=====  ========  =====  =============

Every scan flop shifts its scan input into QN inverted, so a chain of odd
length shows the complement of the bit shifted in, and flop k of a chain
holds it inverted when k is odd. The order of every chain is in
``scan_chains.json`` of the run. ``make test-scan`` traces each chain
in the final database from its ``scan_in`` pin to its ``scan_out`` pin and
fails on a domain, length or output that differs from the table, and then
shifts through all 16 chains of the final netlist, whose ``scan_out`` must
follow the table.

Spare cells
===========

The block holds 40 clusters of spare cells, each of 33 gates, 2 scan
flops and 2 tie cells (one of each value), with 7 more tie cells that hold
the cluster's inputs low. One cluster sits in each tile of an 8 by 4 grid
over the core, and two in each tile over the ring interface, the registers
and the adaptation unit, so that a spare of every kind stands within the
specification's 40 um of any cell (section "Spare cells"). In run layout-v22
the farthest is 37.3 um, from a cell of the tail buffer to its nearest XOR2
spare, and every spare lies inside its own tile (runs/own-checks.txt). Every
spare, its tie cells and tie nets are named ``spare_C_R_K_...`` by grid
column, row and cluster.

To the chip they are ordinary placed cells of the block. Their inputs are
tied, their outputs are open, and no spare is on a clock tree or in a scan
chain, so the views and the scan chain table already describe the block
with them. A later fix that uses them changes only the block's wires and
vias from V1 to M7. The block's base layers and its LEF then stay as they
are, while its GDS, netlist, SPEF and timing views come anew with the fix.

The typical-only SRAM view
==========================

fakeram7_128x64 has only a typical Liberty view. The SS and FF timing reads
it at both corners with a 10% derate instead of 5%, so the following figures
are estimates: every path into and out of the ten macros, the macro clock pins
in the tree balance, the power (33.12 mW of the 50.92 mW are the macros) and
the IR drop that rests on it. The port budgets do not pass through a macro.

Known weaknesses
================

These concern the views:

- The scan SDC sets ``scan_en`` high. With the kit's ICG Liberty as it
  stands, that condition disables the CLK to GCLK arc of all 50 clock gates,
  the divider gates included, and 4,776 endpoints are unconstrained in mode
  scan (an OpenSTA session of our own on the hand-off folder with the kit's
  libraries). The sign-off command times from its own copies of the
  sequential Liberty files, in which that arc has no condition, and finds scan hold of
  17.5 ps at SS and 5.8 ps at FF. The hand-off sessions of mode scan and
  the read-back read copies with that arc's condition removed
  (``flow/scan_libraries.tcl``) and give the same figures, and the flow's
  scan-mode repair reads the same copies. The chip must time mode scan with the clock gate arcs enabled.
- The Liberty views are bound to the flat block for the hand-off SDC's
  drivers, loads and derates and the neighbours' edge at the balance target
  only (see Views). A slower driver on ``clk_lane`` makes them kinder than
  the block (see `Port budgets`_). The early view must be read for hold.
- ``write_timing_model`` writes no arc to or from the registers of the
  generated clocks clk_half and clk_qtr, so the view of mode func has no arc
  on ``scan_in`` and ``scan_out`` of chains 10 and 13 (clk_half) and 1 and 4
  (clk_qtr), the domains that the scan chain table gives them. The flat
  block bounds these ports by the 1.0 ns maximum delay. The wrapper check
  lists them against the table, and fails on a scan port without an arc in
  a chain of clk_lane or clk_ring.
  The view's arcs on ``rst_*`` and the other scan ports carry that maximum
  delay as a setup constraint of up to 8.9 ns against their clock, so the
  view of mode func does not time scan shift. The views of mode scan do,
  with an arc on every chain (see `The views of mode scan`_). Every functional
  port has an arc in the view, and its slack under the wrapper is bound to
  the flat block's worst path through it, whichever clock that path ends in.
- The SDC is written for each corner, because the budgets count from a clock
  arrival that differs between SS and FF. No TT file is written.
- The abstract blocks every layer over the outline, the M9 supply pins
  included.

The host's rules for the register ring are in the document "Purslane-EC lane
interface", section "Register ring": one host per node, at most four
requests outstanding, the first request after power-up or a nack of kind 6 or
7, and a full register rewrite after a nack that follows a lane reset. The
weaknesses of the design itself are listed in the document "Design review",
section "Known weaknesses". Those that reach the chip are the resend rule,
which assumes one host per node, and the register rewrite after a lane reset.
