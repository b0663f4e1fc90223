# Probe for runs/handoff-bound.rst: earliest and latest rising clk_lane arrival at the registers under the
# model's conditions, then with the derates and the clock pin's driver. Run as an ORFS run step with
# HANDOFF_SIGNED (the signed results folder) and MODEL_SDC (reports/model_func_ss.sdc of the hand-off folder).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set signed $::env(HANDOFF_SIGNED)
read_db $signed/6_final.odb
read_spef $signed/6_final.spef
proc span {label} {
  set early {}; set late {}; set late_of_min {}
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk_lane"} continue
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_name [get_lib_cells -of_objects $cell]]]} continue
    set e [get_property $pin arrival_min_rise]; set l [get_property $pin arrival_max_rise]
    if {![string is double -strict $e] || ![string is double -strict $l]} continue
    lappend early $e; lappend late $l
  }
  set src [get_property [sta::get_port_pin [get_ports clk_lane]] arrival_max_rise]
  set srce [get_property [sta::get_port_pin [get_ports clk_lane]] arrival_min_rise]
  puts [format "TREE %-40s %d sinks: early %.1f to %.1f, late %.1f to %.1f (port %.1f/%.1f)" $label [llength $early] \
    [expr {[tcl::mathfunc::min {*}$early]-$srce}] [expr {[tcl::mathfunc::max {*}$early]-$srce}] \
    [expr {[tcl::mathfunc::min {*}$late]-$src}] [expr {[tcl::mathfunc::max {*}$late]-$src}] $srce $src]
}
read_sdc $::env(MODEL_SDC)
set_clock_latency -source 0 [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
span "model SDC, no derates"
set_timing_derate -early 0.95
set_timing_derate -late 1.05
span "model SDC, 5% derates"
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk_lane]
span "model SDC, derates, clock driving cell"
set_timing_derate -early 1.0
set_timing_derate -late 1.0
span "model SDC, clock driving cell, no derates"
