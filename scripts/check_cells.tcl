# Cell mix, starting utilization and outline of a purslane_lane database

set failures 0

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return [file normalize $::env($name)]
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc report {passed item text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $text"
  if {!$passed} {
    incr ::failures
  }
}

proc microns {value block} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

# Fill, decap and tap cells carry no logic and are not counted.
proc counted {master} {
  return [expr {[string match CORE* [$master getType]]
    && ![regexp {WELLTAP|SPACER|ANTENNA} [$master getType]]
    && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

# inputs
if {[catch {
  set database [setting CHECK_ODB ""]
  set floorplan [setting CHECK_FLOORPLAN_ODB [file join [file dirname $database] 2_1_floorplan.odb]]
  foreach path [list $database $floorplan] {
    if {![file isfile $path]} {
      error "$path is missing"
    }
  }
  read_db $database
} message]} {
  puts "FAIL inputs: $message"
  puts "FAIL"
  exit 1
}
set block [ord::get_db_block]

# threshold voltage mix
if {[catch {
  set flavors [dict create L 0 R 0 SL 0]
  set cells 0
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![counted $master]} {
      continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
      dict incr flavors $flavor
    } else {
      lappend unknown [$master getName]
    }
  }
  if {$cells == 0} {
    error "no standard cells in $database"
  }
  set share [expr {100.0 * [dict get $flavors SL] / $cells}]
  report [expr {$share <= 35.0 && [llength $unknown] == 0}] slvt [format \
    "%.1f%% of %d standard cells (limit 35), LVT %.1f%%, RVT %.1f%%%s" \
    $share $cells [expr {100.0 * [dict get $flavors L] / $cells}] [expr {100.0 * [dict get $flavors R] / $cells}] \
    [expr {[llength $unknown] ? ", [llength $unknown] of no known flavor, for example [lindex $unknown 0]" : ""}]]
} message]} {
  report 0 slvt "could not run: $message"
}

# starting utilization
# Standard cells as the scan swap left them, taps out, plus macros, over the
# core. The outline was frozen for 54%, and rounding the core height to eight
# rows moves the measured figure by about a point (55.0% at TAPS = 16), so it
# is judged within 2 points.
if {[catch {
  set floor_db [odb::dbDatabase_create]
  odb::read_db $floor_db $floorplan
  set floor_block [[$floor_db getChip] getBlock]
  set dbu [$floor_block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set plain_flops 0
  foreach inst [$floor_block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[counted $master]} {
      set cell_area [expr {$cell_area + $area}]
      if {[string match DFFHQN* [$master getName]]} {
        incr plain_flops
      }
    }
  }
  if {$plain_flops > 0} {
    error "$plain_flops flops in $floorplan are not yet scan flops"
  }
  set core [$floor_block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  report [expr {abs($utilization - 54.0) <= 2.0}] utilization [format \
    "%.1f%% at the floorplan (target 54 +-2), %.0f um2 of cells and %.0f um2 of macros in %.0f um2 of core" \
    $utilization $cell_area $macro_area $core_area]
} message]} {
  report 0 utilization "could not run: $message"
}

# outline
if {[catch {
  set die [$block getDieArea]
  set ratio [expr {double([$die dx]) / [$die dy]}]
  report [expr {[$die dx] > [$die dy] && abs($ratio - 2.0) <= 0.02}] outline [format \
    "%.2f um east-west by %.2f um north-south, %.3f:1 (target 2:1, long axis east-west)" \
    [microns [$die dx] $block] [microns [$die dy] $block] $ratio]
} message]} {
  report 0 outline "could not run: $message"
}

if {$failures > 0} {
  puts "FAIL"
  exit 1
}
puts "PASS"
