# Functional constraints with a multicycle path whose comment names no RTL
# enable, which report_sync_paths must reject
read_sdc [file join [file dirname [info script]] .. .. .. constraints func.sdc]

# The restore bus has two clk_half cycles to settle.
set_multicycle_path 2 -setup -from [get_clocks clk_qtr] -to [get_clocks clk_half]
# Restore bus hold, see above
set_multicycle_path 1 -hold -from [get_clocks clk_qtr] -to [get_clocks clk_half]
