Paths among clk_lane, clk_half and clk_qtr at FF
================================================

Database ``6_final.odb`` with ``func.sdc``, parasitics from 6_final.spef and propagated clocks.
Slack is in ps, one path for each endpoint. Paths from and to ports are left out, since the port budgets time them,
and so are the scan inputs, which carry no data while ``scan_en`` is low.

========  ========  =========  ===========  =============  ==========  ============  ===========================================================
From      To        Endpoints  Setup slack  Setup failing  Hold slack  Hold failing  Exceptions
========  ========  =========  ===========  =============  ==========  ============  ===========================================================
clk_lane  clk_lane  5407       358.1        0              11.5        0             none
clk_lane  clk_half  774        430.0        0              47.4        0             none
clk_lane  clk_qtr   231        396.6        0              47.2        0             none
clk_half  clk_lane  960        1276.8       0              1046.7      0             multicycle 1 hold on copy_en; multicycle 2 setup on copy_en
clk_half  clk_half  425        833.3        0              30.8        0             none
clk_half  clk_qtr   280        1366.9       0              41.2        0             none
clk_qtr   clk_lane  124        471.5        0              12.9        0             none
clk_qtr   clk_half  299        1270.5       0              47.6        0             none
clk_qtr   clk_qtr   1592       3287.2       0              11.0        0             none
========  ========  =========  ===========  =============  ==========  ============  ===========================================================

Exceptions
----------

- line 118 of func.sdc: ``set_multicycle_path 2 -setup -from [get_clocks clk_half] -to $tap_copies``, clk_half to clk_lane, for example ``adapter.tap[0]$_SDFFE_PP0P_`` to ``canceller.tap3_copy[0]$_SDFFE_PP0P_`` (multicycle 2 setup on copy_en).
- line 120 of func.sdc: ``set_multicycle_path 1 -hold -from [get_clocks clk_half] -to $tap_copies``, clk_half to clk_lane, for example ``adapter.tap[0]$_SDFFE_PP0P_`` to ``canceller.tap3_copy[0]$_SDFFE_PP0P_`` (multicycle 1 hold on copy_en).
