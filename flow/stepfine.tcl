# Fine step ECO on the signed database of release 1.1
#
# The edits of flow/stepfine_patch.py go into the signed database with its
# extracted parasitics loaded, so that the timer sees every changed net and
# estimates it from the placement. Gates that the rewired registers no longer
# read are swept, the new cells are placed near what they connect to, and
# only they and the repair's own cells are legalized, while every start cell
# stays locked and untouched. The nets whose pins changed lose their wires
# and are routed again globally; flow/eco_route.tcl routes them in detail.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(STEPFINE_SIGNED)/6_final.odb
log_cmd read_sdc $::env(STEPFINE_SIGNED)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(STEPFINE_SIGNED)/6_final.spef
}
set_dont_use $::env(DONT_USE_CELLS)
est::set_parasitics_src placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc stepfine_report {stage} {
  puts [format "stepfine: %s, setup %s ps (%s ps in all), hold %s ps, %d slew, %d capacitance misses" \
    $stage [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd max] 1] \
    [sta::format_time [sta::worst_slack_cmd min] 1] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc net_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins [[$pin getInst] getName]/[[$pin getMTerm] getName]
  }
  foreach pin [$net getBTerms] {
    lappend pins [$pin getName]
  }
  return [lsort $pins]
}

proc is_plain_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isFiller] && ![$master isBlock] && ![string match TAPCELL* [$master getName]]}]
}

stepfine_report before

# snapshot
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

log_cmd remove_fillers
source $::env(FASTROUTE_TCL)
log_cmd global_route -start_incremental

# edits
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "stepfine.tcl: no net $name"
  }
  return $net
}

proc find_pin {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "stepfine.tcl: no instance $inst_name"
  }
  set pin [$inst findITerm $pin_name]
  if {$pin eq "NULL"} {
    error "stepfine.tcl: $inst_name has no pin $pin_name"
  }
  return $pin
}

set new_cells {}
set new_flops {}
set old_nets {}

proc stepfine_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "stepfine.tcl: net $name exists already"
  }
  odb::dbNet_create [ord::get_db_block] $name
}

proc stepfine_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "stepfine.tcl: no cell $master_name"
  }
  odb::dbInst_create [ord::get_db_block] $master $name
  lappend ::new_cells $name
  if {[$master isSequential]} {
    lappend ::new_flops $name
  }
}

proc stepfine_connect {inst_name pin_name net_name} {
  [find_pin $inst_name $pin_name] connect [find_net $net_name]
}

proc stepfine_reconnect {inst_name pin_name net_name} {
  set pin [find_pin $inst_name $pin_name]
  set old [$pin getNet]
  if {$old ne "NULL"} {
    lappend ::old_nets [$old getName]
    $pin disconnect
  }
  $pin connect [find_net $net_name]
}

# The scan path from the reference flop to the next one passes buffers and
# delay cells of one load each. The new flops go in where that path leaves a
# net that has other loads, so no functional load changes its driver.
proc scan_path_entry {reference next_flop} {
  set pin [find_pin $next_flop SI]
  set reference_inst [[ord::get_db_block] findInst $reference]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$pin getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      error "stepfine.tcl: scan path into $next_flop has no driver"
    }
    set inst [$driver getInst]
    if {$inst eq $reference_inst} {
      return $pin
    }
    set cell [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB)} $cell]} {
      error "stepfine.tcl: scan path from $reference to $next_flop passes $cell [$inst getName]"
    }
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 1 || [llength [$net getBTerms]] > 0} {
      return $pin
    }
    set pin [$inst findITerm A]
  }
  error "stepfine.tcl: scan path from $reference to $next_flop is too long"
}

proc stepfine_scan_insert {reference flops} {
  global stepfine_next_flop
  set entry [scan_path_entry $reference $stepfine_next_flop]
  set net [$entry getNet]
  lappend ::old_nets [$net getName]
  $entry disconnect
  set previous $net
  foreach flop $flops {
    [find_pin $flop SI] connect $previous
    set previous [[find_pin $flop QN] getNet]
  }
  $entry connect $previous
  puts "stepfine: [llength $flops] flops stitched after $reference, ahead of [[$entry getInst] getName]/[[$entry getMTerm] getName]"
}

source $::env(STEPFINE_EDITS)
puts "stepfine: [llength $new_cells] cells added by the patch"

# sweep
# A gate, buffer or tie cell whose outputs drive nothing is removed, and so
# are the cells that then drive nothing, starting from the nets that the
# rewired pins left.
set removed {}
set queue {}
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        lappend queue [[$pin getInst] getName]
      }
    }
  }
}
# The queue holds names, since a cell can be queued again after its removal.
while {[llength $queue] > 0} {
  set inst [$block findInst [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$inst eq "NULL" || ![is_plain_cell $inst]} {
    continue
  }
  set cell [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $cell]} {
    continue
  }
  set used 0
  set inputs {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$pin isOutputSignal]} {
      if {[llength [$net getBTerms]] > 0} {
        set used 1
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          set used 1
        }
      }
    } else {
      lappend inputs $net
    }
  }
  if {$used} {
    continue
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        lappend queue [[$pin getInst] getName]
      }
    }
  }
}
set emptied 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "stepfine: [llength $removed] cells swept, $emptied empty nets removed"

# placement of the new cells
# A new flop goes beside its reference flop and a gate at the mean of the
# placed cells it connects to, a few passes over the cone, and the
# legalizer then finds the nearest free sites.
global_connect
set placed [dict create]
foreach name $new_cells {
  set inst [$block findInst $name]
  set neighbours {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial] || [string match *CLK [$pin getName]]} {
      continue
    }
    lappend neighbours $net
  }
  dict set placed $name $neighbours
}
for {set pass 0} {$pass < 6} {incr pass} {
  foreach name $new_cells {
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    foreach net [dict get $placed $name] {
      foreach pin [$net getITerms] {
        set other [$pin getInst]
        if {$other eq $inst || ![$other isPlaced] || ![is_plain_cell $other] && ![[$other getMaster] isBlock]} {
          continue
        }
        if {[lsearch -exact $new_cells [$other getName]] >= 0 && $pass == 0} {
          continue
        }
        lassign [$other getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
      set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}
foreach name $new_cells {
  if {![[$block findInst $name] isPlaced]} {
    error "stepfine.tcl: $name connects to no placed cell"
  }
}

# load-side taps
# A new input joins the copy of its signal nearest to it: the net that the
# patch named, or one that a buffer of the flow drives from it. This keeps
# the new loads off long roots such as the lane reset's, whose extra wire
# slowed the divider gate enables by 9 ps in a first trial. Hold buffers and
# delay cells are passed over, since their outputs are late on purpose.
proc buffer_tree {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 5000} {incr index} {
    foreach pin [[lindex $nets $index] getITerms] {
      set inst [$pin getInst]
      if {![$pin isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]] || [string match hold* [$inst getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $nets
}

proc driver_location {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [[$pin getInst] getLocation]
    }
  }
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return ""
}

set retapped 0
foreach name $new_cells {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$pin isInputSignal] || [[$pin getMTerm] getName] in {CLK SE SI}
        || [string match stepfine_* [$net getName]]} {
      continue
    }
    set best $net
    set best_distance ""
    foreach candidate [buffer_tree $net] {
      set place [driver_location $candidate]
      if {$place eq ""} {
        continue
      }
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $pin disconnect
      $pin connect $best
      incr retapped
    }
  }
}
puts "stepfine: $retapped new inputs moved to a nearer buffer of their signal"

# repair
# The signed database meets every target, so what repair finds comes from
# the new cells and from the nets that gained loads. It may size a start
# cell that drives such a net. repair_design passes over nets under case
# analysis, so scan_mode is released while it runs, as in the closing ECO.
stepfine_report "after the patch"
report_checks -path_delay max -group_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
unset_case_analysis [get_ports scan_mode]
log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_mode]
stepfine_report "after repair_design"
log_cmd repair_timing -setup -setup_margin $::env(STEPFINE_SETUP_MARGIN) -verbose
stepfine_report "after setup repair"
log_cmd repair_timing -hold -hold_margin $::env(STEPFINE_HOLD_MARGIN) -verbose
stepfine_report "after hold repair"
report_checks -path_delay max -group_path_count 1 -digits 1

# A hold buffer on a shared net can cost another path its setup, as it did
# by 87 ps in a trial, so the ECO stops here rather than route that.
if {[sta::worst_slack_cmd max] < [expr {$::env(STEPFINE_SETUP_MARGIN) * 1e-12}]} {
  error "stepfine.tcl: setup is [sta::format_time [sta::worst_slack_cmd max] 1] ps after the repairs"
}

# legalization
# Start cells that kept their size are locked, so only new and resized
# cells can move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || ![is_plain_cell $inst]} {
    continue
  }
  if {[[$inst getMaster] getName] eq [lindex [dict get $cells_before $name] 0] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of changed nets
set moved [dict create]
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name]} {
    if {[is_plain_cell $inst]} {
      lappend added $name
    }
    dict set moved $name 1
  } elseif {[dict get $cells_before $name] ne $now} {
    dict set moved $name 1
    if {[lindex [dict get $cells_before $name] 0] ne [lindex $now 0]} {
      lappend resized $name
    }
  }
}
set cleared {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set rewire [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$rewire} {
    foreach pin [$net getITerms] {
      if {[dict exists $moved [[$pin getInst] getName]]} {
        set rewire 1
        break
      }
    }
  }
  if {$rewire} {
    lappend cleared $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "stepfine: [llength $added] cells added, [llength $resized] resized, [llength $removed] removed, wires taken off [llength $cleared] nets"

set stream [open $::env(RESULTS_DIR)/stepfine_changes.txt w]
foreach {kind names} [list added $added resized $resized removed $removed] {
  foreach name [lsort $names] {
    puts $stream "$kind $name"
  }
}
puts $stream "flops [join $new_flops]"
close $stream

log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_stepfine.rpt
stepfine_report "after global routing"
log_cmd write_db $::env(RESULTS_DIR)/5_eco_grt.odb
