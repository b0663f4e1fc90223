# Die, columns and macro rows from the synthesized netlist
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site [lindex [[lindex [$db getLibs] 0] getSites] 0]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# cell area
# Flops are counted at the area of their scan twin (SDFH), since the swap
# follows this step. Tap cells do not exist yet.
set cell_area 0.0
set cell_areas {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavor]} {
    set master [$db findMaster SDFH${drive}_ASAP7_75t_$flavor]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict set cell_areas $inst $area
  set cell_area [expr {$cell_area + $area}]
}

# macro pairs
# A snapshot is 14 bits a tap plus 48 of offsets and status, in 64-bit words,
# and each word is an active and a last-good macro.
set taps $::env(PURSLANE_TAPS)
set words [expr {(14 * $taps + 48 + 63) / 64}]
if {[llength $macros] != 2 * $words} {
  error "floorplan: [llength $macros] macros for $words snapshot words at TAPS = $taps"
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]
set north_pairs [expr {($words + 1) / 2}]
set south_pairs [expr {$words / 2}]
set channel $::env(PURSLANE_CHANNEL)
set pair_width [expr {2 * $macro_width + $channel}]
set row_width [expr {$north_pairs * $pair_width}]

# column contents
# Each register belongs to the unit named by its instance path, and each gate
# to the first register whose input cone reaches it.
set west_pattern {^\\?(clocks|frontend|tail)\.}
set east_pattern {^\\?(bursts|node|request_fifo|response_fifo|registers)\.|^\\?slicer\.dec_|^\\?tail\.tx_(data|valid)_s1}
set column {}
set queue {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[regexp $east_pattern $name]} {
    dict set column $inst east
  } elseif {[regexp $west_pattern $name]} {
    dict set column $inst west
  } else {
    dict set column $inst band
  }
  lappend queue $inst
}
while {[llength $queue] > 0} {
  set next {}
  foreach inst $queue {
    set side [dict get $column $inst]
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal]} continue
      set net [$pin getNet]
      if {$net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        if {[dict exists $column $source] || ![dict exists $cell_areas $source]} continue
        dict set column $source $side
        lappend next $source
      }
    }
  }
  set queue $next
}
set column_area [dict create west 0.0 east 0.0 band 0.0]
dict for {inst area} $cell_areas {
  set side [expr {[dict exists $column $inst] ? [dict get $column $inst] : "band"}]
  dict set column_area $side [expr {[dict get $column_area $side] + $area}]
}

# die
# The die is 2:1 and the core sits a margin inside it, so the core area for
# the target utilization gives the die height from a quadratic.
# The core height is rounded to a multiple of 2.16 um (8 rows, 45 M4
# tracks), because place_macro puts a macro on the M4 track grid and the
# north row must still end flush with the core edge.
set margin [snap 2.0 $row_height]
set core_step [expr {8 * $row_height}]
set utilization $::env(PURSLANE_UTILIZATION)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set die_height [expr {(6 * $margin + sqrt(4 * $margin * $margin + 8 * $core_area)) / 4}]
set core_height [expr {round(($die_height - 2 * $margin) / $core_step) * $core_step}]

# The columns take their cells at the density that the band gets beside the
# macros, and the band must hold a macro row with cell rows at both ends.
while 1 {
  set die_height [expr {$core_height + 2 * $margin}]
  set die_width [expr {2 * $die_height}]
  set core_width [expr {$die_width - 2 * $margin}]
  set density [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
  set west_width [snap [expr {[dict get $column_area west] / $density / $core_height}] $site_width]
  set east_width [snap [expr {[dict get $column_area east] / $density / $core_height}] $site_width]
  set band_width [expr {$core_width - $west_width - $east_width}]
  if {$band_width >= $row_width + 2 * $channel} break
  set core_height [expr {$core_height + $core_step}]
}
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# plan for the later steps
# The figures travel with the database as block properties.
set plan [dict create \
  cell_area $cell_area macro_area $macro_area \
  utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}] \
  west_area [dict get $column_area west] east_area [dict get $column_area east] \
  band_area [dict get $column_area band] \
  west_width $west_width east_width $east_width band_width $band_width \
  band_center [expr {$margin + $west_width + $band_width / 2}] \
  north_row_east [expr {$margin + $west_width + ($band_width + $row_width) / 2}] \
  words $words north_pairs $north_pairs south_pairs $south_pairs channel $channel]
dict for {key value} $plan {
  odb::dbDoubleProperty_create $block purslane_$key $value
}
set report [open $::env(REPORTS_DIR)/floorplan_plan.txt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um, margin %.3f um" \
  $die_width $die_height $core_width $core_height $margin]
dict for {key value} $plan {
  puts $report [format "%-14s %.3f" $key $value]
}
close $report
puts [format "floorplan: die %.3f x %.3f um, columns %.3f and %.3f um, band %.3f um, %.1f%% utilization" \
  $die_width $die_height $west_width $east_width $band_width [expr {100 * [dict get $plan utilization]}]]
