Tap broadcast hold edge and the synchronous path report
=======================================================

``make report-sync-paths NUM_CORES=3`` with ``CHECK_ODB`` and ``CHECK_SPEF``
set to the signed ECO database of run route-taps16-closure (``6_final.odb``
and ``6_final.spef`` of the eco variant), read only. The database was not
rebuilt, so the flow had repaired hold against the old constraints.

Hold checked a cycle early
--------------------------

The earlier report gave the tap broadcast (clk_half to the tap copies in
clk_lane) a hold slack of +1,152.9 ps at SS on all 960 endpoints, which no
check at the launching edge can give. The SDC paired ``set_multicycle_path 2
-setup`` with ``set_multicycle_path 1 -hold`` and no ``-end``. A hold
multiplier counts in the launching clock by default, so the hold check moved
one clk_half cycle (2 ns) back from the setup edge and landed at -1,000 ps,
a clk_lane cycle before the launching edge. Both lines now carry ``-end``, so
the multipliers count clk_lane cycles: setup at +2,000 ps and hold at the
launching edge. The report prints these edges for every multicycle group and
fails when a hold edge lies before the launching edge::

    multicycle line 127 of func.sdc and line 129 of func.sdc: setup edge +2000 ps, hold edge 0 ps, 960 endpoints

==========================  ==============  ==============
Tap broadcast, 960 ends     Before (ps)     After (ps)
==========================  ==============  ==============
Hold edge from launch       -1000           0
Hold slack, SS              +1152.9         +152.9
Hold slack, FF              +1056.0         +56.0
Setup slack, SS             +783.0          +783.0
Setup slack, FF             +1375.6         +1375.6
==========================  ==============  ==============

The real hold margin at FF is +56.0 ps, and no endpoint of the group fails
at either corner, so the next flow run needs no extra repair for it.

Report
------

The report now lists every path among the three clocks by kind (register
paths, scan shift into SI, input and output ports, and the reset and scan
pins bounded by set_max_delay), breaks each pair of different clocks into
its RTL crossings by launching registers, and counts the endpoints of each
clock against its data pins, macro pins, clock gate enables and output ports
(none unconstrained at SS or FF). Each multicycle group names its SDC lines,
the timer's edges, the enable and its RTL source, the netlist register that
drives it (traced to the data input of every endpoint), and the testbench
assertions on it. The results are in runs sync-paths-ss and sync-paths-ff.

The rejected inputs, each run once on the same database with placement
parasitics, as ``make test-checks`` runs them:

===============================  =================================================================
Case                             Line that fails
===============================  =================================================================
false_path_half_to_lane          set_false_path from clk_half to clk_lane covers clk_half to clk_lane
multicycle_without_enable        its comment names no RTL enable, and the hold edge is at -2000 ps
multicycle_hold_start            counts its hold multiplier in the launching clock (-start), and
                                 the hold edge is at -1000 ps
===============================  =================================================================

Not checked here: mode scan, and hold completeness, because the
asynchronous pins have no hold check. The crossing names and their
launching registers are kept by hand in the script, but a register path
that starts outside every crossing fails the report.
