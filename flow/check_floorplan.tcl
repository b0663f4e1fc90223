# Macro and supply checks on the floorplan, run after the power grid
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set failures {}

# macros
# Every macro is fixed, inside the core, on the manufacturing grid and clear
# of every other macro.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} break
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax]
        && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}

# supply pins
# Every supply pin of every instance, taps and macros included, must be on a
# net of its own kind.
set open 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 10} {
        lappend failures "[$inst getName]/[[$pin getMTerm] getName] is not on a $type net"
      }
    }
  }
}

# grid connectivity
# M8 and M9 carry no resistance in the platform, which stops the analysis, so
# they get the extraction rules' values first. Tie cells stand unlegalized
# at this step, so only the grid and the macros are judged.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  set report [file join $::env(REPORTS_DIR) power_grid_$net.rpt]
  if {[catch {check_power_grid -floorplanning -net $net -error_file $report}]} {
    lappend failures "$net grid is not connected, see $report"
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "check_floorplan: $failure"
  }
  error "check_floorplan: [llength $failures] floorplan problems"
}
puts "check_floorplan: [llength $macros] macros legal, supplies connected"
