# Procedures that the closing ECO's sessions share

proc eco_report {stage} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller] && ![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
      incr cells
    }
  }
  puts [format "eco: %s, setup %s ps (%s ps in all), hold %s ps, %d slew, %d capacitance misses, %d cells" \
    $stage [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd max] 1] \
    [sta::format_time [sta::worst_slack_cmd min] 1] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $cells]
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

# Each instance's master and place, and each signal net's pins, so that
# what a repair changed can be found again afterwards.
proc eco_snapshot {} {
  set cells [dict create]
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return [list $cells $nets]
}

# Every cell with its master of the snapshot is locked for the legalizer,
# so that only new and resized cells move.
proc eco_lock_unchanged {cells_before} {
  set locked {}
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [[$inst getMaster] getName] ne [lindex [dict get $cells_before $name] 0]} {
      incr changed
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: $changed new or resized cells, [llength $locked] locked"
  return $locked
}

# A net keeps its wires only if it has the same pins as in the snapshot
# and none of its instances moved or changed master.
proc eco_clear_wires {cells_before nets_before} {
  set block [ord::get_db_block]
  set moved [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
      dict set moved $name 1
    }
  }
  set cleared 0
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
      incr cleared
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "eco: [dict size $moved] cells moved or changed, wires taken off $cleared nets"
}
