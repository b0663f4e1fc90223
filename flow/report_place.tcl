# Timing, density and congestion of the placed design
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/3_place_report.txt w]

proc plan {block key} {
  return [[odb::dbDoubleProperty_find $block purslane_$key] getValue]
}

# slack per clock
# Setup is judged at the slow corner and hold at the fast one, by the clock
# that captures.
puts $report "clock      setup_wns_ps  setup_tns_ps  failing  hold_wns_ps"
foreach clock {clk_lane clk_half clk_qtr clk_ring} {
  set capture [get_clocks $clock]
  set wns 0.0
  set tns 0.0
  set failing 0
  foreach path [find_timing_paths -to $capture -path_delay max -corner slow \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [$path slack]
    set wns [expr {min($wns, $slack)}]
    set tns [expr {$tns + $slack}]
    incr failing
  }
  set worst [find_timing_paths -to $capture -path_delay max -corner slow -group_path_count 1]
  if {$failing == 0 && [llength $worst] > 0} {
    set wns [tcl::mathfunc::min {*}[lmap path $worst {$path slack}]]
  }
  set early [find_timing_paths -to $capture -path_delay min -corner fast -group_path_count 1]
  set hold [tcl::mathfunc::min {*}[lmap path $early {$path slack}]]
  puts $report [format "%-10s %12.1f %13.1f %8d %12.1f" $clock \
    [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] $failing [sta::time_sta_ui $hold]]
}

# cells and threshold voltages
set counts [dict create L 0 R 0 SL 0]
set total 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr total
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    dict incr counts $flavor
  }
}
puts $report [format "\ncells %d, area %.1f um2, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $total $area \
  [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * [dict get $counts R] / $total}] \
  [expr {100.0 * [dict get $counts SL] / $total}]]

# density by region
# The regions follow the floorplan: the two columns, the band's macro rows
# and the band's middle. Density is cell area over the free area, and the
# local figure is the fullest 5 um square in the region.
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $dbu}]
set right [expr {double([$core xMax]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]
set west_edge [expr {$left + [plan $block west_width]}]
set east_edge [expr {$right - [plan $block east_width]}]
set macro_height 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    break
  }
}
set row_depth [expr {$macro_height + $::env(MACRO_ROWS_HALO_Y)}]
set regions [dict create \
  west [list $left $bottom $west_edge $top] \
  band_north [list $west_edge [expr {$top - $row_depth}] $east_edge $top] \
  band_middle [list $west_edge [expr {$bottom + $row_depth}] $east_edge [expr {$top - $row_depth}]] \
  band_south [list $west_edge $bottom $east_edge [expr {$bottom + $row_depth}]] \
  east [list $east_edge $bottom $right $top]]

set bin 5.0
set bins {}
set blocked {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set size [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  set key [list [expr {int(($x - $left) / $bin)}] [expr {int(($y - $bottom) / $bin)}]]
  if {[[$inst getMaster] isBlock]} {
    dict set blocked $inst [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  } else {
    dict set bins $key [expr {([dict exists $bins $key] ? [dict get $bins $key] : 0.0) + $size}]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  dict set blocked $blockage [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}]
}

puts $report "\nregion        area_um2  free_um2  cells_um2  density  local_max"
dict for {name box} $regions {
  lassign $box x0 y0 x1 y1
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set taken 0.0
  dict for {owner shape} $blocked {
    set taken [expr {$taken + [overlap $box $shape]}]
  }
  set cells 0.0
  set local 0.0
  dict for {key value} $bins {
    lassign $key i j
    set square [list [expr {$left + $i * $bin}] [expr {$bottom + $j * $bin}] \
      [expr {$left + ($i + 1) * $bin}] [expr {$bottom + ($j + 1) * $bin}]]
    set share [expr {[overlap $square $box] / ($bin * $bin)}]
    if {$share <= 0} continue
    set cells [expr {$cells + $value * $share}]
    if {$share > 0.99} {
      set free [expr {$bin * $bin}]
      dict for {owner shape} $blocked {
        set free [expr {$free - [overlap $square $shape]}]
      }
      if {$free > 0.25 * $bin * $bin} {
        set local [expr {max($local, $value / $free)}]
      }
    }
  }
  puts $report [format "%-12s %9.1f %9.1f %10.1f %8.2f %10.2f" $name $area \
    [expr {$area - $taken}] $cells [expr {$cells / ($area - $taken)}] $local]
}

# congestion by region
# A trial global route gives each gcell's use and capacity. Overflow and the
# mean use are summed over the routing layers of each region.
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -allow_congestion -verbose
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set tech [[ord::get_db] getTech]
puts $report "\nregion       usage_pct  overflow_gcells  worst_layer"
dict for {name box} $regions {
  lassign $box x0 y0 x1 y1
  set used 0
  set capacity 0
  set overflow 0
  set worst ""
  set worst_use 0.0
  foreach layer_name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    set layer_used 0
    set layer_capacity 0
    for {set i 0} {$i < [llength $xs]} {incr i} {
      set x [expr {double([lindex $xs $i]) / $dbu}]
      if {$x < $x0 || $x >= $x1} continue
      for {set j 0} {$j < [llength $ys]} {incr j} {
        set y [expr {double([lindex $ys $j]) / $dbu}]
        if {$y < $y0 || $y >= $y1} continue
        set cap [$grid getCapacity $layer $i $j]
        set use [$grid getUsage $layer $i $j]
        set layer_used [expr {$layer_used + $use}]
        set layer_capacity [expr {$layer_capacity + $cap}]
        if {$use > $cap} {
          incr overflow
        }
      }
    }
    set used [expr {$used + $layer_used}]
    set capacity [expr {$capacity + $layer_capacity}]
    if {$layer_capacity > 0 && double($layer_used) / $layer_capacity > $worst_use} {
      set worst_use [expr {double($layer_used) / $layer_capacity}]
      set worst [format "%s %.0f%%" $layer_name [expr {100 * $worst_use}]]
    }
  }
  puts $report [format "%-12s %9.1f %16d  %s" $name \
    [expr {$capacity > 0 ? 100.0 * $used / $capacity : 0}] $overflow $worst]
}

# worst paths
puts $report "\nworst setup paths at the slow corner"
close $report
foreach clock {clk_lane clk_half clk_qtr clk_ring} {
  report_checks -path_group $clock -path_delay max -corner slow -group_path_count 3 \
    -format full_clock_expanded -fields {fanout} -digits 1 \
    >> $::env(REPORTS_DIR)/3_place_report.txt
}
puts [exec cat $::env(REPORTS_DIR)/3_place_report.txt]
