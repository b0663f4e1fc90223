# Hold repair in mode scan, after the tree

# Mode scan clocks the ring domain from clk_lane through the ring clock mux,
# so the crossings that mode func bounds as asynchronous become paths of one
# clock, with the ring tree and the lane trees skewed against each other.
# The flow repairs mode func only, so this step reads the scan constraints
# into a session of its own and adds hold buffers for that mode alone.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 4_1_cts.odb 4_scan.sdc
estimate_parasitics -placement

report_worst_slack -min -digits 1
repair_timing_helper -hold
detailed_placement
check_placement -verbose
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

write_db $::env(RESULTS_DIR)/4_cts.odb
