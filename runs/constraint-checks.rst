Constraint and floorplan checks on the first runs
=================================================

The flow's own checks (``flow/check_floorplan.tcl`` after the power grid,
``flow/check_constraints.tcl`` after global placement) each stopped a run
before the full lane placed cleanly. Three of those stops changed the
constraints or the flow.

Exceptions lost in the scan swap
--------------------------------

The first floorplan on a stand-in top (the units then written, under
``build/``) stopped when the macro step read the floorplan's SDC::

    [ERROR STA-0562] get_clocks -to is not a known keyword or flag.
    Error: 2_1_floorplan.sdc, 710 STA-0562

The SDC written after the floorplan held ``set_multicycle_path -setup -from
[get_clocks {clk_half}] 2`` with no ``-to``, and a ``set_max_delay`` with an
empty ``-from``. The scan swap deletes every flop and creates its SDFH twin
under the same name, and OpenSTA drops a deleted instance from each exception
that named it. The tap broadcast multicycle path had silently widened to every
path from clk_half. ``flow/after_floorplan.tcl`` now clears the constraints
after the swap and reads the SDC again, so the patterns find the new flops.

Scan and reset ports unconstrained
----------------------------------

The first placement of the full lane stopped after global placement::

    check_constraints: check_setup:
    Warning: There are 34 unconstrained endpoints.
      scan_out[0]
      ...
      adapter.err_mean[2]$_SDFFE_PP0P_/SI
      clocks.lane_reset_sync.stages.first_stage$_DFF_P_/D
    Error: global_place.tcl, 78 check_constraints: 4 constraint problems

The SDC had a false path to ``scan_out`` and no input delay on ``scan_in`` or
the reset pins, so the chain tails, the 16 chain heads and the two reset
synchronizers had no clocked arrival. The scan ports and reset pins now get a
zero input or output delay and are bounded by ``set_max_delay 1000
-ignore_clock_latency`` with ``set_false_path -hold``, like any asynchronous
pin. The same run also showed that the exception replay read only the first
line of each multi-line exception in the written SDC. It now joins the lines
before it replays them.

=============================  ==============  =============
Check after global placement   First run       Second run
=============================  ==============  =============
Unconstrained endpoints        34              0
Exceptions matching no path    3 (misread)     0
Unbounded ring crossings       0               0
=============================  ==============  =============

Macros, supplies and counts
---------------------------

On the stand-in top, ``check_floorplan.tcl`` failed twice before the grid was
right: the north macro row stood 30 nm above the core (``place_macro`` puts a
macro on the M4 track grid, and the core height was then a multiple of the
row height only), and the macros' supply pins were not reached by the grid::

    check_floorplan: g_pair\[0\].u_active.u_macro lies outside the core
    check_floorplan: VDD grid is not connected, see .../power_grid_VDD.rpt

The core height is now a multiple of 2.16 um, and the macro grid has M5
straps of its own that meet the core's M6. A floorplan started on a netlist
with twelve macros after the package had moved to TAPS = 16 stopped with
``floorplan: 12 macros for 5 snapshot words at TAPS = 16``.

A replay with an added ``set_multicycle_path 2 -setup -from [get_clocks
clk_ring] -to [get_cells {canceller.tap_copy[0]*}]`` on the placed lane was
refused as expected::

    check_constraints: exception matches no path: set_multicycle_path -from ... -to ...
    Error: badcheck.tcl, 5 check_constraints: 1 constraint problems
