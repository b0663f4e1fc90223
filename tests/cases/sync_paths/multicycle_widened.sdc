# Functional constraints with the tap broadcast widened to three clk_lane
# cycles, a consistent pair that only the setup edge gives away, which
# report_sync_paths must reject
read_sdc [file join [file dirname [info script]] .. .. .. constraints func.sdc]

# Tap broadcast, copy_en as in the functional constraints
set_multicycle_path 3 -setup -end -from [get_clocks clk_half] -to [get_cells {*canceller.tap_copy* *canceller.tap3_copy*}]
# Tap broadcast hold, copy_en as above
set_multicycle_path 2 -hold -end -from [get_clocks clk_half] -to [get_cells {*canceller.tap_copy* *canceller.tap3_copy*}]
