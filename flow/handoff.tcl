# Timing view of the final block for one corner, and its abstract

# Run once for each corner with only that corner's Liberty loaded. With both
# loaded, the fast view takes the slow clock-to-output and hides hold misses
# at the chip level. The SDC has no driving cell, because write_timing_model
# would count it into every arc.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 6_final.odb handoff_func.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

# The model carries the tree's own latency, not the source's.
set_clock_latency -source 0 [all_clocks]

set corner $::env(HANDOFF_CORNER)
set directory $::env(HANDOFF_DIR)
write_timing_model -library_name purslane_lane_$corner $directory/purslane_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $directory/purslane_lane.lef
}
