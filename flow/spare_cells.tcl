# Spare cell clusters
#
# Sourced in an OpenROAD session that holds a placed database and the plan
# of SPARES_PLAN (written from the specification by flow/spares_plan.py).
# The clusters are created at their grid centres and legalized into free
# sites while every start cell stays locked, and each cluster's inputs are
# tied to its nearest input tie cell.
source $::env(SPARES_PLAN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_plain_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isFiller] && ![$master isBlock] && ![string match TAPCELL* [$master getName]]}]
}
# start cells
# No cell is marked don't touch, since the flag stays in the database and
# would stop a later metal-only fix from rewiring a start cell. Every start
# cell is locked while the spares are legalized.
set start_cells {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spare_cells.tcl: the start database already holds [$inst getName]"
  }
  if {[is_plain_cell $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend start_cells $inst
  }
}

# cluster centres
# The tiles of the ring interface hold more than one cluster, spread a
# quarter of the pitch west and east of the centre. A centre on a macro row,
# its halo or a channel moves into the band, the clearance beyond the row's
# edge.
set core [$block getCoreArea]
lassign $spares_grid columns rows
lassign $spares_double double_columns double_rows double_count
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $rows}]
set halo_x [expr {round($::env(PURSLANE_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(PURSLANE_HALO_Y) * $dbu)}]
set clearance [expr {round($spares_clearance * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set centres [dict create]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set offsets 0.0
    if {$column in $double_columns && $row in $double_rows} {
      set offsets {}
      for {set cluster 0} {$cluster < $double_count} {incr cluster} {
        lappend offsets [expr {($cluster - ($double_count - 1) / 2.0) * 0.5 * $pitch_x}]
      }
    }
    set cluster 0
    foreach offset $offsets {
      set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x + $offset)}]
      set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
      foreach box $macros {
        if {$x < [$box xMin] - $halo_x || $x > [$box xMax] + $halo_x
            || $y < [$box yMin] - $halo_y || $y > [$box yMax] + $halo_y} {
          continue
        }
        if {[$box yMin] > $core_middle} {
          set y [expr {[$box yMin] - $clearance}]
        } else {
          set y [expr {[$box yMax] + $clearance}]
        }
      }
      dict set centres "$column $row $cluster" [list $x $y]
      incr cluster
    }
  }
}

# spares
proc spare_cell {name master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare_cells.tcl: no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

lassign $spares_input_ties tie_master tie_count
set spares [dict create]
set ties [dict create]
dict for {tile centre} $centres {
  lassign $tile column row cluster
  lassign $centre x y
  set prefix spare_${column}_${row}_$cluster
  foreach entry $spares_mix {
    lassign $entry master_name count
    set kind [string tolower [lindex [split $master_name _] 0]]
    for {set index 0} {$index < $count} {incr index} {
      dict lappend spares $tile [spare_cell ${prefix}_${kind}_$index $master_name $x $y]
    }
  }
  for {set index 0} {$index < $tie_count} {incr index} {
    dict lappend ties $tile [spare_cell ${prefix}_tie_$index $tie_master $x $y]
  }
}
global_connect

# legalization
# Only the spares are PLACED, so the legalizer finds them the nearest free
# sites and moves nothing else.
foreach inst $start_cells {
  $inst setPlacementStatus LOCKED
}
if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
log_cmd detailed_placement

# spares outside their tile
# A centre moved below the north macro row stands 2.7 um inside its tile,
# and the legalizer put two spares of a ring tile 0.7 um beyond its edge
# (run layout-v20).
source [file join [file dirname [info script]] spare_tiles.tcl]
spares_into_tiles [concat {*}[dict values $spares] {*}[dict values $ties]] $columns $rows

foreach inst $start_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set farthest 0
dict for {tile centre} $centres {
  lassign $centre x y
  foreach inst [concat [dict get $spares $tile] [dict get $ties $tile]] {
    lassign [$inst getLocation] cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$distance > $farthest} {
      set farthest $distance
    }
  }
}
puts [format "spares: %d clusters, the farthest spare %.2f um from its centre" [dict size $centres] [expr {double($farthest) / $dbu}]]

# ties
# A cluster's input pins, in order along x, are shared out in runs among
# its tie cells, also in order along x, so every tie net stays short.
proc pin_x {pin} {
  lassign [[$pin getInst] getLocation] x y
  return $x
}

set tie_nets 0
dict for {tile cells} $spares {
  set pins {}
  foreach inst $cells {
    foreach pin [$inst getITerms] {
      set terminal [$pin getMTerm]
      if {[$terminal getIoType] eq "INPUT" && [$terminal getSigType] ni {POWER GROUND}} {
        lappend pins [list [pin_x $pin] [[$pin getInst] getName] $pin]
      }
    }
  }
  set pins [lsort -integer -index 0 [lsort -index 1 $pins]]
  set tile_ties [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
    [dict get $ties $tile]]
  set per_tie [expr {int(ceil(double([llength $pins]) / [llength $tile_ties]))}]
  set index 0
  foreach tie $tile_ties {
    set net [odb::dbNet_create $block [string map {_tie_ _low_} [$tie getName]]]
    [$tie findITerm L] connect $net
    foreach entry [lrange $pins $index [expr {$index + $per_tie - 1}]] {
      [lindex $entry 2] connect $net
    }
    incr index $per_tie
    incr tie_nets
  }
}
puts "spares: [dict size $spares] clusters, $tie_nets tie nets"

# record
set added 0
set stream [open $::env(RESULTS_DIR)/spares_changes.txt w]
foreach name [lsort [lmap inst [concat {*}[dict values $spares] {*}[dict values $ties]] {$inst getName}]] {
  puts $stream "added $name"
  incr added
}
close $stream
puts "spares: $added cells added"
