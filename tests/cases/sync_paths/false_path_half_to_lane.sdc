# Functional constraints with a false path from clk_half to clk_lane, which
# report_sync_paths must reject
read_sdc [file join [file dirname [info script]] .. .. .. constraints func.sdc]

# Tap broadcast taken as static between restores
set_false_path -from [get_clocks clk_half] -to [get_clocks clk_lane]
