# Clock tree set-up: divider gates at the root, macro clock pins held back

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_tree_inst {pattern} {
  set found [get_cells $pattern]
  if {[llength $found] != 1} {
    error "clock_tree.tcl: [llength $found] cells match $pattern"
  }
  return [sta::sta_to_db_inst $found]
}

# divider gates
# Both gates stand in the first rows east of the clk_lane pin, one above the
# other, so the three clocks branch from one root point and the divided trees
# start with the same insertion delay.
set lane_pin [lindex [[$block findBTerm clk_lane] getBPins] 0]
set pin_box [$lane_pin getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gate_x [expr {[$core xMin] + int(1.0 * $dbu)}]
set gate_y [expr {$pin_y - $row_height}]
foreach pattern {*half_gate.gate *qtr_gate.gate} {
  set gate [clock_tree_inst $pattern]
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  set gate_y [expr {$gate_y + $row_height}]
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach pattern {*half_gate.gate *qtr_gate.gate} {
  set gate [clock_tree_inst $pattern]
  $gate setPlacementStatus FIRM
  lassign [$gate getLocation] x y
  puts "clock_tree: [$gate getName] at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] um"
}

# macro clock pins
# The tree builder puts the SRAMs on a macro tree of their own, which clocks
# them well away from their input registers. Their clock pins are taken off
# the net here and joined to their input registers' leaf after the tree.
set ::purslane_macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    error "clock_tree.tcl: [$inst getName] has no clock net"
  }
  lappend ::purslane_macro_clocks [$inst getName] [$net getName]
  $clock_pin disconnect
}
if {[llength $::purslane_macro_clocks] == 0} {
  error "clock_tree.tcl: no fakeram7_128x64 found"
}
puts "clock_tree: [expr {[llength $::purslane_macro_clocks] / 2}] macro clock pins held back"

# clock wires
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# and above, so the builder estimates it at M5's 19 ohm/um.
set_wire_rc -clock -layer M5
