# Second repair round of the closing ECO, on global routes
#
# The first round (flow/eco.tcl) times the nets that it changes on
# estimates from their placement, which can lie far from their routes. In
# run layout-v21 its slew repair gave an 86-load select net of the tail
# buffer a BUFx16f of its own at one corner of the loads. Estimated, the
# path kept +10.1 ps of setup slack. Routed, the net reached its farthest
# pin with a 263 ps slew, and sign-off read -27.1 ps. Timed on the global
# routes of every net, the same path read -33.5 ps. This session therefore
# times the first round's result on global routes alone and repairs setup
# and hold there, with buffers allowed, before detailed routing.
#
# It runs apart from the first round because there the extracted
# parasitics stay loaded: estimated from global routes on top of them, the
# design read +58.6 ps of setup and -21.9 ps of hold. Slew is not repaired
# here. repair_design walks every net and stops (RSZ-0074) on nets whose
# global routes from the base flow no longer reach all their pins, and the
# first round leaves no slew or capacitance miss on its estimates.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/5_eco_grt_first.odb
log_cmd read_sdc $::env(ECO_BASE)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] eco_edit.tcl]

est::set_parasitics_src global_routing
log_cmd estimate_parasitics -global_routing
eco_report "at global routing"

lassign [eco_snapshot] cells_before nets_before
log_cmd global_route -start_incremental

# The scan-mode hold chains of the first round are left as they are, and
# no buffer is removed, so that every hold buffer stays.
set chain_cells [get_cells -quiet eco_scan_hold_*]
puts "eco: [llength $chain_cells] scan-mode hold delay cells kept"
if {[llength $chain_cells] > 0} {
  set_dont_touch $chain_cells
}
log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -skip_gate_cloning \
  -repair_tns 100 -verbose
eco_report "after setup repair"
log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
eco_report "after hold repair"
if {[llength $chain_cells] > 0} {
  unset_dont_touch $chain_cells
}

set locked [eco_lock_unchanged $cells_before]
if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
eco_clear_wires $cells_before $nets_before
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt
log_cmd estimate_parasitics -global_routing
eco_report "after global routing"

# The database goes to detailed routing in a session of its own
# (flow/eco_route.tcl), which can be started again from this file.
log_cmd write_db $::env(RESULTS_DIR)/5_eco_grt.odb
