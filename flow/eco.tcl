# Closing ECO on the routed database
#
# We repair the final database of the base variant against its extracted
# parasitics: slew and capacitance first, then setup and hold in mode func,
# and in front of them the scan-mode hold chains that eco_scan.tcl sized.
# Cells that the repair leaves alone are locked while the new and resized
# ones are legalized, and the nets whose pins changed or moved lose their
# wires and are routed again globally. flow/eco_repair.tcl then times and
# repairs the result on its global routes, and flow/eco_route.tcl routes it
# in detail, each in a session of its own, into this variant's 6_1_fill.odb
# for ORFS's final report and GDS steps.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_BASE)/6_final.odb
log_cmd read_sdc $::env(ECO_BASE)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(ECO_BASE)/6_final.spef
}
set_dont_use $::env(DONT_USE_CELLS)

# Nets that the repair changes are estimated from their placement, while the
# others keep their extracted parasitics. Without this, a net that loses
# loads to a new buffer keeps its whole extracted tree and still shows the
# old slew at the loads that stay.
est::set_parasitics_src placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] eco_edit.tcl]

eco_report before

# snapshot
lassign [eco_snapshot] cells_before nets_before

log_cmd remove_fillers
source $::env(FASTROUTE_TCL)
log_cmd global_route -start_incremental

# scan-mode hold chains
# The chains are kept out of the repair below, which would otherwise size
# their delay cells down again for setup in mode func.
source $::env(ECO_SCAN_CHAINS)
set chain_cells {}
# Each chain goes in at its endpoint's pin, as eco_scan.tcl tried it.
dict for {pin_name cells} $eco_scan_chains {
  set box [[sta::sta_to_db_pin [get_pins $pin_name]] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  foreach cell $cells {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] -location $location \
      -buffer_name eco_scan_hold_ -net_name eco_scan_hold_]
    set_dont_touch $buffer
    lappend chain_cells $buffer
  }
}
puts "eco: [llength $chain_cells] delay cells on [dict size $eco_scan_chains] scan-mode hold endpoints"

# macro clock pins
# After routing the macro pins come out about 8 ps earlier against the
# registers than the clock tree stage estimates them (run layout-v20: 21 ps
# earlier, the registers 13 ps), and they are the early end of the clk_qtr
# side of the crossing with clk_half. A pin more than 24 ps before the latest
# clk_half register of the crossing, which leaves 6 ps of the plan's 30 ps
# for the nets that this ECO routes again, has the buffer beside it sized
# down one step at a time. The hold repair below then mends the macro's
# inputs.
source [file join [file dirname [info script]] divided_crossing.tcl]
lassign [divided_crossing_sets] half_side quarter_side

proc eco_clock_arrivals {} {
  set found [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      dict set found [[sta::sta_to_db_pin $pin] getInst] $arrival
    }
  }
  return $found
}

set arrivals [eco_clock_arrivals]
set half_late [tcl::mathfunc::max {*}[lmap inst [dict keys $half_side] {dict get $arrivals $inst}]]
set target [expr {$half_late - 24}]
set sizes {BUFx12_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL
  BUFx4f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
foreach macro [dict keys $quarter_side] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set before [dict get $arrivals $macro]
  if {$before >= $target} {
    continue
  }
  set driver ""
  foreach pin [[[$macro findITerm clk] getNet] getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  if {$driver eq "" || [lsearch $sizes [[$driver getMaster] getName]] < 0} {
    error "eco.tcl: the clock pin of [$macro getName] has no buffer of the list beside it"
  }
  set arrival $before
  foreach size [lrange $sizes [expr {[lsearch $sizes [[$driver getMaster] getName]] + 1}] end] {
    $driver swapMaster [[ord::get_db] findMaster $size]
    set arrival [dict get [eco_clock_arrivals] $macro]
    if {$arrival >= $target} {
      break
    }
  }
  puts [format "eco: %s clock pin from %.1f to %.1f ps with a %s, latest clk_half register of the crossing %.1f ps" \
    [$macro getName] $before $arrival [[$driver getMaster] getName] $half_late]
}

# repair
# repair_design passes over nets under case analysis, and scan_mode drives
# the divider gates and the ring clock mux over long wires, so the port is
# released while it runs.
unset_case_analysis [get_ports scan_mode]
log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_mode]
eco_report "after repair_design"

# Setup is mended by sizing alone, which adds no cells.
log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
  -repair_tns 100 -verbose
eco_report "after setup repair"
log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
eco_report "after hold repair"
if {[llength $chain_cells] > 0} {
  unset_dont_touch $chain_cells
}

# placement
# Only new and resized cells may move. The others are set back to PLACED
# afterwards.
set locked [eco_lock_unchanged $cells_before]
if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
log_cmd detailed_placement

# spares outside their tile
# The scan-mode hold step after the tree legalizes the design once more, and
# it moved an input tie cell of a ring tile one row south, out of its tile
# (run layout-v21). The spares go back into their tiles here, with every
# other cell still locked.
source [file join [file dirname [info script]] spare_tiles.tcl]
source $::env(ECO_BASE)/spares_plan.tcl
lassign $spares_grid columns rows
set spare_cells [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] ? $inst : [continue]}}]
spares_into_tiles $spare_cells $columns $rows

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

eco_clear_wires $cells_before $nets_before

log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The second repair round works on global routes, in a session of its own
# (flow/eco_repair.tcl).
eco_report "after global routing"
log_cmd write_db $::env(RESULTS_DIR)/5_eco_grt_first.odb
