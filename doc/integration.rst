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

Every figure here comes from run route-taps16-release unless another run is
named. Run route-taps16-onepass, the single-pass build of release 1.0 from an
empty build folder, gave the same views, layout picture and sign-off figures.
The views were written from the database of route-taps16-release and read
back on it (runs/handoff-readback.rst, section "Views of run
route-taps16-release"): the netlist, SPEF and SDC reproduce
sign-off's slack in both modes at SS and FF.

Views
=====

``make handoff`` writes every view from the signed database into
``build/handoff``. The abstract and the two Liberty views are also kept in
``views/``, and every sign-off run checks that they equal the ones just built.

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
``purslane_lane_ss.libs``,         The kit Liberty files each corner was timed with       ``flow/handoff_sdc.tcl``
``purslane_lane_ff.libs``
``views/purslane_lane.lef``        Abstract: pins, supply straps, blockage                ``flow/handoff.tcl``
``views/purslane_lane_ss.lib``,    Timing model of mode func at SS and at FF              ``flow/handoff.tcl``
``views/purslane_lane_ff.lib``
``reports/timing_*.rpt``           Slack summary, worst path of each group, port budgets  ``flow/handoff_sdc.tcl``
``reports/VDD.log``, ``VSS.log``   Static IR drop of each supply                          sign-off command
``reports/crossings.tsv``          Every clock-domain crossing and its scheme             sign-off command
=================================  =====================================================  ==========================

The netlist, SPEF and SDC are the sign-off view. Timed together with the
listed Liberty files, in the hand-off sessions of ``flow/handoff_sdc.tcl`` on
the database of run route-taps16-release, they give:

==============  =========  =========  =====================================
Mode, corner    Setup      Hold       Sign-off (run route-taps16-release)
==============  =========  =========  =====================================
func SS         11.1 ps    11.0 ps    setup 11.0 ps, hold 11.0 ps
func FF         350.4 ps   5.5 ps     hold 5.3 ps
scan SS         784.0 ps   11.0 ps    setup 784.0 ps, hold 11.0 ps
scan FF         885.3 ps   1.3 ps     hold 1.3 ps
==============  =========  =========  =====================================

Mode scan must be timed with the clock gates' CLK to GCLK arc enabled while
``scan_en`` is high, as described under `Known weaknesses`_; the files
``purslane_lane_scan_ss.libs`` and ``purslane_lane_scan_ff.libs`` list the
library copies that do so. A timer needs nothing else than these files, for
example in OpenSTA at SS (``scripts/handoff_readback.tcl`` does the same)::

    foreach library [split [read [open purslane_lane_ss.libs]] \n] {
      if {$library ne ""} { read_liberty $library }
    }
    read_verilog 6_final.v
    link_design purslane_lane
    read_spef 6_final.spef
    read_sdc purslane_lane_func_ss.sdc
    report_checks -path_delay max

The LEF and Liberty views serve floorplanning and early chip timing. Their
limits are listed under `Known weaknesses`_ too.

Clocks and latency
==================

The SDC files are written from the signed session with the tree in place.
Every clock is propagated from its pin with zero source latency, so the chip
timer must propagate the block's clocks through the netlist and SPEF. The
port budgets of the specification count from the mean clock arrival at the
block's registers. The hand-off SDC therefore counts each port delay from the
clock edge at the clock pin and adds the arrival at one register nearest that
mean (a late arrival for ``-max`` and an early one for ``-min``, derates
included):

===========  ============  ==============  ===============  ==============  ==============
Clock        Pin           Middle at SS    Reference SS     Middle at FF    Reference FF
===========  ============  ==============  ===============  ==============  ==============
clk_lane     west, M4      269.6 ps        251.3 / 287.8    179.6 ps        168.0 / 191.2
clk_ring     north, M5     154.0 ps        141.1 / 166.8    90.9 ps         83.9 / 97.9
clk_scan     ``clk_lane``  269.3 ps        250.5 / 288.1    177.4 ps        166.0 / 188.9
===========  ============  ==============  ===============  ==============  ==============

The reference columns give the early and late arrival in ps at the reference
register (``canceller.window_s6[72]`` for clk_lane and clk_scan,
``node.record_addr[0][3]`` for clk_ring), from the references tables of
``build/handoff/reports``, and the middle columns the midpoint of the two.
For example, the func SDC at SS sets ``adc_data`` to ``-max 637.8``
(350 + 287.8) and ``dac_data`` to ``-max 62.2`` (350 - 287.8). The
integrator must balance the chip tree so that the neighbouring converters,
framer and ring see their clock edge at that arrival, about 270 ps after the
``clk_lane`` pin at SS and 180 ps at FF, and the ring at about 154 ps and
91 ps after ``clk_ring``. Then the 350 ps and 450 ps budgets hold as the specification
derives them. A chip tree that delivers the neighbours' edge earlier or later
shifts every port budget of that clock by the difference.

The block's own tree ends at most 309.0 ps after ``clk_lane`` at SS
(``tail.window_s3[42]``, run route-taps16-scanlib, whose tree this run
shares), against the specification's 350 ps. The divided clocks clk_half and
clk_qtr are generated inside on the divider gate outputs and reach their
registers within 291.7 and 304.4 ps. The Liberty view at SS carries the tree
as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of 197.3 and
281.0 ps on ``clk_lane``.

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

The budgets assume a BUFx4_ASAP7_75t_L driving every input, 4 fF on
``dac_data`` and ``dac_valid`` (the converters abut the west edge) and 10 fF
on every other output. A stronger driver or a larger load changes the edge
rate at the pin and is not covered. The slack left inside the block, from the
hand-off timing reports of run handoff-readback:

==================  ==========  ==========  ==========  ==========  ==========
Ports               Budget      Setup SS    Hold SS     Setup FF    Hold FF
==================  ==========  ==========  ==========  ==========  ==========
``adc_data``        350 ps      256.1 ps    28.9 ps     448.0 ps    13.3 ps
``dac_*``           350 ps      357.6 ps    93.4 ps     487.2 ps    45.6 ps
``tx_data``         450 ps      225.1 ps    33.2 ps     339.1 ps    12.9 ps
``tx_valid``        450 ps      160.0 ps    177.8 ps    329.5 ps    95.4 ps
``burst_*``         450 ps      223.4 ps    33.5 ps     371.6 ps    7.6 ps
``dec_*``           450 ps      172.6 ps    159.0 ps    347.5 ps    82.1 ps
``ring_in_*``       5.0 ns      3476.7 ps   137.0 ps    4118.4 ps   58.6 ps
``ring_out_*``      5.0 ns      4549.0 ps   65.5 ps     4623.9 ps   30.3 ps
==================  ==========  ==========  ==========  ==========  ==========

Every ``-min`` budget is 0, so the hold column is what a neighbour may arrive
early (inputs) or take away (outputs) at that corner. ``rst_lane_n``,
``rst_ring_n``, ``scan_in`` and ``scan_out`` are bounded by a 1.0 ns maximum
delay that ignores clock latency, and carry no hold check in mode func.

Supply
======

The supply pins are the block's M9 straps, 1.6 um wide on a 10.8 um pitch
from y = 2.151 um to 120.969 um: 22 VDD and 23 VSS. The IR figure assumes
flip-chip bumps on a 43.2 um checkerboard, VDD and VSS alternating, each on a
16 um pad over one strap of its own net. That is 9 bumps a net, and each
feeds its strap at nine points 2 um apart, 81 feed points a net. The points
are listed in ``signoff/purslane_lane.power.toml``. The Liberty views declare
VDD and VSS as supply pins (``pg_pin``) at the corner's nominal voltage. At 0.7 V and the
workload's 50.91 mW, of which 33.12 mW are the macros', the static drop is:

======  ===========  ========  ==========================================================
Net     Worst drop   Share     Worst point
======  ===========  ========  ==========================================================
VDD     12.8 mV      1.83%     macro ``snapshots.g_pair[4].u_active.u_macro`` at (136.7, 13.0)
VSS     12.4 mV      1.77%     macro ``snapshots.g_pair[0].u_last_good.u_macro`` at (98.2, 109.8)
======  ===========  ========  ==========================================================

A chip that feeds the straps at fewer points, or only at the edges, drops
more. The worst points are the macro pins of the south and north rows.

Scan
====

Scan shift runs with ``scan_mode`` and ``scan_en`` held high and ``clk_lane``
at 100 MHz (clk_scan), which then clocks every flop, every divider output and
the ring domain. The tester has 5.0 ns of the 10 ns period at every port, in
both directions, counted like the func budgets from the mean clock arrival. The macros are not written while ``scan_en`` is high. There
are 16 chains, ``scan_in[i]`` to ``scan_out[i]``, each inside one functional
domain:

=============================  ============  ==========  =========================
Chains                         Domain        Flops       Output
=============================  ============  ==========  =========================
0, 1, 2, 5, 7, 9 to 14         clk_lane      572 each    as shifted in
3, 6                           clk_qtr       434, 435    chain 6 inverted
4, 8                           clk_half      416, 417    chain 8 inverted
15                             clk_ring      287         inverted
=============================  ============  ==========  =========================

Every scan flop shifts its scan input into QN inverted, so a chain of odd
length shows the complement of the bit shifted in, and flop k of a chain
holds it inverted when k is odd. The order of every chain is in
``scan_chains.json`` of the signed run. ``make test-scan`` shifts all 16 chains
on the final netlist, and passed in run route-taps16-release.

The typical-only SRAM view
==========================

fakeram7_128x64 has only a typical Liberty view. The SS and FF timing reads
it at both corners with a 10% derate instead of 5%, so the following figures
are estimates: every path into and out of the ten macros, the macro clock pins
in the tree balance, the power (33.12 mW of the 50.91 mW are the macros) and
the IR drop that rests on it. The port budgets do not pass through a macro.

Known weaknesses
================

These concern the views:

- The scan SDC sets ``scan_en`` high. With the kit's ICG Liberty as it
  stands, that condition disables the CLK to GCLK arc of all 50 clock gates,
  the divider gates included, and 4,762 endpoints are unconstrained in mode
  scan. The sign-off command times from its own copies of the sequential
  Liberty files, in which that arc has no condition, and finds scan hold of
  11.0 ps at SS and 1.3 ps at FF. The hand-off sessions of mode scan, the
  read-back and the flow's scan-mode repair read copies with that arc's
  condition removed (``flow/scan_libraries.tcl``), and give the same
  figures. The chip must time mode scan with the clock gate arcs enabled.
- The Liberty views read optimistic, because ``write_timing_model`` leaves
  the SDC's derates out. Under the wrapper of ``tests/cases/handoff``, with
  the SDC's 5% derates applied to the instance, output setup came within
  5.2 ps of the flat figures, but input setup read 18 to 60 ps and every hold
  5 to 20 ps above them (run handoff-readback). Chip timing with the Liberty
  views must keep that margin, or use the netlist and SPEF.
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
