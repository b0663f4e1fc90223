# Spare cells on the signed database of release 1.2
#
# The clusters of flow/spare_cells.tcl go into the signed database, and only
# the new tie nets are routed, globally here and in detail by
# flow/eco_route.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(SPARES_SIGNED)/6_final.odb
log_cmd read_sdc $::env(SPARES_SIGNED)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(SPARES_SIGNED)/6_final.spef
}
set block [ord::get_db_block]

proc spares_report {stage} {
  puts [format "spares: %s, setup %s ps, hold %s ps, %d slew, %d capacitance misses" \
    $stage [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::worst_slack_cmd min] 1] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

spares_report before

log_cmd remove_fillers
source $::env(FASTROUTE_TCL)
log_cmd global_route -start_incremental

source [file join [file dirname [info script]] spare_cells.tcl]

log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_spares.rpt
spares_report "after global routing"
log_cmd write_db $::env(RESULTS_DIR)/5_eco_grt.odb
