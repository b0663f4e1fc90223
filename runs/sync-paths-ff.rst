Paths among clk_lane, clk_half and clk_qtr at FF
================================================

Database ``6_final.odb`` with ``func.sdc``, parasitics from 6_final.spef and propagated clocks.
Slack is in ps, one path for each endpoint. Paths from and to ports are left out, since the port budgets time them,
and so are the scan inputs, which carry no data while ``scan_en`` is low.

========  ========  =========  ===========  =============  ==========  ============  ===========================================================
From      To        Endpoints  Setup slack  Setup failing  Hold slack  Hold failing  Exceptions
========  ========  =========  ===========  =============  ==========  ============  ===========================================================
clk_lane  clk_lane  6084       365.9        0              10.1        0             none
clk_lane  clk_half  829        376.3        0              74.5        0             none
clk_lane  clk_qtr   235        317.2        0              72.5        0             none
clk_half  clk_lane  960        1375.6       0              1056.0      0             multicycle 1 hold on copy_en; multicycle 2 setup on copy_en
clk_half  clk_half  480        843.3        0              26.2        0             none
clk_half  clk_qtr   280        1411.0       0              65.7        0             none
clk_qtr   clk_lane  109        498.4        0              34.2        0             none
clk_qtr   clk_half  286        1236.2       0              80.3        0             none
clk_qtr   clk_qtr   1593       3276.5       0              7.2         0             none
========  ========  =========  ===========  =============  ==========  ============  ===========================================================

Exceptions
----------

- line 124 of func.sdc: ``set_multicycle_path 2 -setup -from [get_clocks clk_half] -to $tap_copies``, clk_half to clk_lane, for example ``adapter.tap[0]$_SDFFE_PP0P_`` to ``canceller.tap3_copy[0]$_SDFFE_PP0P_`` (multicycle 2 setup on copy_en).
- line 126 of func.sdc: ``set_multicycle_path 1 -hold -from [get_clocks clk_half] -to $tap_copies``, clk_half to clk_lane, for example ``adapter.tap[0]$_SDFFE_PP0P_`` to ``canceller.tap3_copy[0]$_SDFFE_PP0P_`` (multicycle 1 hold on copy_en).
