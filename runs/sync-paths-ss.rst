Paths among clk_lane, clk_half and clk_qtr at SS
================================================

Database ``6_final.odb`` with ``func.sdc``, parasitics from 6_final.spef and propagated clocks.
Slack is in ps, one path for each endpoint. Paths from and to ports are left out, since the port budgets time them,
and so are the scan inputs, which carry no data while ``scan_en`` is low.

========  ========  =========  ===========  =============  ==========  ============  ===========================================================
From      To        Endpoints  Setup slack  Setup failing  Hold slack  Hold failing  Exceptions
========  ========  =========  ===========  =============  ==========  ============  ===========================================================
clk_lane  clk_lane  5407       -96.1        51             42.4        0             none
clk_lane  clk_half  774        40.1         0              79.0        0             none
clk_lane  clk_qtr   231        -3.1         1              104.2       0             none
clk_half  clk_lane  960        569.1        0              1122.2      0             multicycle 1 hold on copy_en; multicycle 2 setup on copy_en
clk_half  clk_half  425        19.9         0              69.0        0             none
clk_half  clk_qtr   280        859.9        0              103.4       0             none
clk_qtr   clk_lane  124        210.9        0              58.6        0             none
clk_qtr   clk_half  299        1013.1       0              123.3       0             none
clk_qtr   clk_qtr   1592       2730.9       0              49.1        0             none
========  ========  =========  ===========  =============  ==========  ============  ===========================================================

Exceptions
----------

- line 118 of func.sdc: ``set_multicycle_path 2 -setup -from [get_clocks clk_half] -to $tap_copies``, clk_half to clk_lane, for example ``adapter.tap[0]$_SDFFE_PP0P_`` to ``canceller.tap3_copy[0]$_SDFFE_PP0P_`` (multicycle 2 setup on copy_en).
- line 120 of func.sdc: ``set_multicycle_path 1 -hold -from [get_clocks clk_half] -to $tap_copies``, clk_half to clk_lane, for example ``adapter.tap[0]$_SDFFE_PP0P_`` to ``canceller.tap3_copy[0]$_SDFFE_PP0P_`` (multicycle 1 hold on copy_en).
