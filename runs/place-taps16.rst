Placement of the full lane at TAPS = 16
=======================================

``make place`` on the full RTL (commit 2b602d9, TAPS = 16, five macro pairs),
from synthesis through global and detailed placement and one round of
``repair_timing`` after it. Scan flops are swapped in at the floorplan and
stitched into 16 chains before global placement, 62 clock gates were inferred,
and timing uses 5% OCV, 3% setup uncertainty and ideal clocks.

.. image:: place-taps16.png
   :width: 600

Size
----

The netlist has 88,153 cells (14,441 um2 with the macros). The floorplan
script counts the flops at their scan twins' area and finds 11,547 um2 of
cells and 3,612 um2 of macros, which gives a die of 241.92 x 120.96 um at
54.7% utilization. The columns came out at 20.5 um (west) and 9.7 um (east),
and the band is 207.5 um wide with the north row of three pairs and the south
row of two centred on it. ``floorplan_plan.txt``::

    die 241.920 x 120.960 um, core 237.600 x 116.640 um, margin 2.160 um
    west_area      1142.416
    east_area      539.999
    band_area      9864.084

After placement and repair there are 89,136 cells (11,709 um2, taps and
macros aside): 18.5% LVT, 67.9% RVT and 13.6% SLVT.

Timing
------

At the slow corner, before and after the repair round:

=========  ================  ================  ===========  ============
Clock      WNS before (ps)   TNS before (ps)   WNS (ps)     TNS (ps)
=========  ================  ================  ===========  ============
clk_lane   -158.4            -10,608.6         -98.1        -1,285.9
clk_half   +88.2             0                 +84.4        0
clk_qtr    +54.8             0                 +52.6        0
clk_ring   +709.1            0                 +709.1       0
=========  ================  ================  ===========  ============

Hold at the fast corner is met with ideal clocks (worst +0.1 ps, clk_lane
and clk_qtr). Before the repair, 207 clk_lane endpoints failed in three
groups: the DC tracking accumulator (``frontend.dc_acc``, 16), canceller
stage B (``canceller.slice[*].output_slice.y_full``, 53) and the slicer's
error register (``slicer.error_s6``, 138). The repair closes the slicer and
nearly the canceller (-7.8 and -1.8 ps left), and leaves the DC accumulator::

    Startpoint: clocks.phase[1]$_SDFF_PP0_
    Endpoint: frontend.dc_acc[13]$_SDFFE_PP0P_
                  -98.1   slack (VIOLATED)

That path selects four of the sixteen error terms by ``phase``, sums them with
the accumulator through three carry-save levels and a 17-bit add, and
saturates, all in one clk_lane cycle (39 cells). The flow cannot take it to
-50 ps. A register split on that path was proposed for the RTL.

Density and congestion by region
--------------------------------

Density is cell area over the free area of each region, and the local figure
is the fullest 5 um square. Congestion comes from a trial global route on M2
to M7 (30% of the resources used, no overflow)::

    region        area_um2  free_um2  cells_um2  density  local_max
    west            2387.2    2387.2     1239.6     0.52       0.76
    band_north      4929.4    2111.7      732.3     0.35       0.70
    band_middle    14340.2   14340.2     8027.1     0.56       0.72
    band_south      4929.4    3050.9     1301.1     0.43       0.70
    east            1127.4    1127.4      440.9     0.39       0.66

    region       usage_pct  overflow_gcells  worst_layer
    west              51.3                0  M2 68%
    band_north        60.1                0  M2 73%
    band_middle       61.5                0  M2 80%
    band_south        58.9                0  M2 74%
    east              44.0                0  M2 58%

The band's middle carries the most logic and the most wire, as the plan
expects, but stays at 56% and has no overflowing gcell. The columns sized
from their own logic sit at the band's density, so the imbalance of the first
plan (a crowded band beside empty columns) does not appear.

Runtime and memory
------------------

On 8 threads: synthesis 3 min 49 s, floorplan 3 min 29 s, global placement
8 min 17 s, resizing and detailed placement 5 min, repair 15 min 20 s, the
report 3 min. Peak memory was 2.0 GB (global placement).

Not checked
-----------

Clocks are ideal, so skew, latency and port budgets against the built tree
are not judged here, and hold will change after the tree. The trial route is
global only. The SRAM timing rests on its typical-only model and is an
estimate.

Re-run after the DC tracking change
-----------------------------------

Commit 61422e9 registers the four DC terms in the slicer (``dc_error_s6``).
The re-run synthesized to 88,433 cells and placed on the same die (55.0%
utilization), and its checks passed. Before repair, clk_lane is worse::

    slicer.dc_error_s6   38 endpoints   -169.1 ps   from canceller.slice[4].output_slice.y_full[20]
    canceller y_full     59 endpoints   -137.3 ps
    slicer.error_s6      56 endpoints   -118.2 ps
    frontend.dc_acc      16 endpoints    -73.9 ps   from slicer.dc_error_s6[10]

========  =============  =============
Run       WNS (ps)       TNS (ps)
========  =============  =============
2b602d9   -158.4         -10,608.6
61422e9   -169.1         -10,459.8
========  =============  =============

The phase select now sits behind the slicer's whole error computation, and the
accumulator still adds and saturates in one cycle. The repair round finished afterwards (23 min 40 s on 8 threads).
Timed again at SS in OpenSTA on ``3_6_place_repair_timing.odb`` with the
functional SDC and placement parasitics (``REPORT_ODB=... openroad -exit
flow/report_wns.tcl``)::

    WNS clk_lane -47.4   clk_half +115.9   clk_qtr +124.8   clk_ring +3966.5
    tns max -480.40
    canceller.slice[4].output_slice.y_full[20]   -47.43 (VIOLATED)
    frontend.dc_acc[13]                          -27.31 (VIOLATED)

========  =============  =============  ==============  ==============
Run       WNS (ps)       TNS (ps)       WNS after (ps)  TNS after (ps)
========  =============  =============  ==============  ==============
2b602d9   -158.4         -10,608.6      -98.1           -1,285.9
61422e9   -169.1         -10,459.8      -47.4           -480.4
========  =============  =============  ==============  ==============

So after the split the lane is within 50 ps of the period at SS after
placement, with canceller stage B and the DC accumulator as the last misses.
Taking the DC sum one cycle later, and a transport register on stage B's
tap fan-in, are the next RTL changes. The report step of this run was stopped
before it wrote its density table, so the density and congestion figures
above are those of 2b602d9.
