# Hold repair in mode scan, after the tree

# Mode scan clocks the ring domain from clk_lane through the ring clock mux,
# so the crossings that mode func bounds as asynchronous become paths of one
# clock, with the ring tree and the lane trees skewed against each other.
# The flow repairs mode func only, so this step reads the scan constraints
# into a session of its own and adds hold buffers for that mode alone. The
# session reads the sequential libraries whose clock gate arc holds with
# scan_en at 1, so that registers behind a clock gate are timed and
# repaired here as sign-off times them. With the kit's libraries they were
# left untimed, and the closing ECO's chains alone met the request FIFO's
# inputs, which routing then took below zero (run route-taps16-clean).
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source [file join [file dirname [file normalize [info script]]] scan_libraries.tcl]
read_scan_libraries
set ::clock_tree_built 1
log_cmd read_db $::env(RESULTS_DIR)/4_1_cts.odb
log_cmd read_sdc $::env(RESULTS_DIR)/4_scan.sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  log_cmd source $::env(PLATFORM_DIR)/derate.tcl
}
log_cmd source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -min -digits 1
repair_timing_helper -hold
detailed_placement
check_placement -verbose
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

write_db $::env(RESULTS_DIR)/4_cts.odb
