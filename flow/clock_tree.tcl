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

# scan_mode at the root
# scan_mode is a constant in both modes, so the flow's repair never times
# its net, which runs from the south edge to the divider gates and the ring
# clock mux. Buffers every 40 um, placed from the gates back towards the
# port's input buffer, keep its slew within the limit.
set gate [clock_tree_inst *half_gate.gate]
set mode_net [[$gate findITerm SE] getNet]
# The flow puts no input buffer on a port under case analysis, so the net
# usually starts at the port itself.
set mode_driver ""
foreach pin [$mode_net getITerms] {
  if {[$pin isOutputSignal]} {
    set mode_driver [$pin getInst]
  }
}
if {$mode_driver ne ""} {
  lassign [$mode_driver getLocation] driver_x driver_y
} else {
  set mode_port [$block findBTerm scan_mode]
  if {$mode_port eq "NULL" || [$mode_port getNet] ne $mode_net} {
    error "clock_tree.tcl: the scan_mode net [$mode_net getName] has no driver"
  }
  set port_box [$mode_port getBBox]
  set driver_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set driver_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
}
lassign [$gate getLocation] end_x end_y
set spacing [expr {40.0 * $dbu}]
set length [expr {abs($end_x - $driver_x) + abs($end_y - $driver_y)}]
set stages [expr {int(ceil($length / $spacing)) - 1}]
set net_name [$mode_net getName]
set loads [get_pins -of_objects [get_nets $net_name] -filter "direction==input"]
for {set stage 0} {$stage < $stages} {incr stage} {
  # walk back along the x leg first, then along y
  set walked [expr {max($length - ($stage + 0.5) * $spacing, 0.0)}]
  set leg_x [expr {abs($end_x - $driver_x)}]
  if {$walked <= $leg_x} {
    set x [expr {$driver_x + ($end_x > $driver_x ? 1 : -1) * $walked}]
    set y $driver_y
  } else {
    set x $end_x
    set y [expr {$driver_y + ($end_y > $driver_y ? 1 : -1) * ($walked - $leg_x)}]
  }
  set name scan_mode_buffer_$stage
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $net_name -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
  set loads [get_pins $name/A]
}
puts "clock_tree: [expr {max($stages, 0)}] buffers on scan_mode over [format %.1f [expr {double($length) / $dbu}]] um"
detailed_placement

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
  lappend ::purslane_macro_clocks [$inst getName]
  $clock_pin disconnect
}
if {[llength $::purslane_macro_clocks] == 0} {
  error "clock_tree.tcl: no fakeram7_128x64 found"
}
puts "clock_tree: [llength $::purslane_macro_clocks] macro clock pins held back"

# clock wires
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# and above, so the builder estimates it at M5's 19 ohm/um.
set_wire_rc -clock -layer M5
