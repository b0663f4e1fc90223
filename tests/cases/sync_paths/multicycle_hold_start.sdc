# Functional constraints with the tap broadcast hold multiplier counted in
# clk_half, which report_sync_paths must reject
read_sdc [file join [file dirname [info script]] .. .. .. constraints func.sdc]

# Tap broadcast hold, copy_en as in the functional constraints
set_multicycle_path 1 -hold -from [get_clocks clk_half] -to [get_cells {*canceller.tap_copy* *canceller.tap3_copy*}]
