Placement with canceller stage C
================================

``make place-report TAPS=16 NUM_CORES=6`` on commit b05d6ca, which splits the
canceller's stage B with a stage C that takes the final add (receive latency
8). The tap count is 16, as in the base variant, so the netlist is the one
``make place`` builds. Clocks are ideal and parasitics come from placement.

After the repair round, at the slow corner:

=========  ===================  ===================  ==================
Clock      route-taps16 (ps)    stage C, placed      Failing endpoints
=========  ===================  ===================  ==================
clk_lane   -47.4 placed         -4.0 (TNS -17.7)     14
clk_half   +115.9 placed        +114.9               0
clk_qtr    +124.8 placed        +104.5               0
=========  ===================  ===================  ==================

The stage B paths (``partial`` to ``y_full``) no longer fail. The worst
path is now the DC accumulator, from ``slicer.dc_error_s7`` through the sum
of the four DC terms into ``frontend.dc_acc``. It is a chain of five XNOR2
and about eighteen AND-OR levels. The design has 89,475 cells after the
repair round, with 14.3% SLVT. No region overflows in the trial
route, and the band's middle reaches 81% on M2.

This placement has not been through the clock tree or routing.
