# Spare cells back into their own grid tile

proc spare_tile_box {inst core columns rows} {
  regexp {^spare_(\d+)_(\d+)_\d+_} [$inst getName] -> column row
  set x_min [expr {[$core xMin] + double($column) * [$core dx] / $columns}]
  set y_min [expr {[$core yMin] + double($row) * [$core dy] / $rows}]
  return [list $x_min $y_min [expr {$x_min + double([$core dx]) / $columns}] [expr {$y_min + double([$core dy]) / $rows}]]
}

proc spare_outside {inst core columns rows} {
  lassign [spare_tile_box $inst $core $columns $rows] x_min y_min x_max y_max
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  return [expr {$x < $x_min || $x >= $x_max || $y < $y_min || $y >= $y_max}]
}

# A spare outside its tile is moved two rows inside it and legalized again
# with every other spare locked, then four, eight and sixteen rows in while
# any stays outside. Every other cell must be locked by the caller.
proc spares_into_tiles {spares columns rows} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach inset {2 4 8 16 none} {
    set outside [lmap inst $spares {expr {[spare_outside $inst $core $columns $rows] ? $inst : [continue]}}]
    puts "spares: [llength $outside] spares outside their tile"
    if {[llength $outside] == 0} {
      return
    }
    if {$inset eq "none"} {
      error "spare_tiles.tcl: [llength $outside] spares stay outside their tile, [[lindex $outside 0] getName] first"
    }
    set margin [expr {$inset * $row_height}]
    foreach inst $spares {
      $inst setPlacementStatus LOCKED
    }
    set dbu [$block getDbUnitsPerMicron]
    foreach inst $outside {
      lassign [spare_tile_box $inst $core $columns $rows] x_min y_min x_max y_max
      set box [$inst getBBox]
      set old_x [$box xMin]
      set old_y [$box yMin]
      set x [expr {round(min(max($old_x, $x_min + $margin), $x_max - $margin - [$box getDX]))}]
      set y [expr {round(min(max($old_y, $y_min + $margin), $y_max - $margin - [$box getDY]))}]
      $inst setPlacementStatus PLACED
      $inst setLocation $x $y
      puts [format "spares: %s moved from %.3f %.3f to %.3f %.3f um" [$inst getName] \
        [expr {double($old_x) / $dbu}] [expr {double($old_y) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    log_cmd detailed_placement
    foreach inst $spares {
      $inst setPlacementStatus PLACED
    }
  }
}
