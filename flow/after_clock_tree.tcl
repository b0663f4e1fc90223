# Macro clock pins on their input registers' leaf, then timing repair

set block [ord::get_db_block]

# Follow a net back through buffers, inverters and delay cells to the
# instance that drives it.
proc clock_tree_driver {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc clock_tree_driver_buffer {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  error "after_clock_tree.tcl: [$net getName] has no driver"
}

# divider gates on the root
# The builder's latency balancing reads no clock path at the divided
# registers (CTS-0179) and delays both divider gates by about 450 ps at SS.
# Its delay buffers are therefore removed, the gates are taken straight onto
# the clk_lane port net and the buffers left without loads are deleted, so
# the three trees are balanced below by our own buffers.
set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend delay_buffers [$inst getName]
  }
}
puts "clock_tree: removing [llength $delay_buffers] delay buffers of the builder"
if {[llength $delay_buffers] > 0} {
  remove_buffers {*}$delay_buffers
}

set port_net [[$block findBTerm clk_lane] getNet]
set gate_pins {}
foreach pattern {*half_gate.gate *qtr_gate.gate} {
  set gate [sta::sta_to_db_inst [get_cells $pattern]]
  set gate_pin [$gate findITerm CLK]
  $gate_pin disconnect
  $gate_pin connect $port_net
  lappend gate_pins $gate_pin
}

set deleted 1
while {$deleted} {
  set deleted 0
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr deleted
  }
}

# tree balance
# The divided trees start after the gate and its long output wire, so
# clk_lane is delayed at its root until its mean register latency at the
# slow corner meets theirs. Buffers go in ahead of every root load but the
# divider gates.
set ::clock_tree_built 1
source $::env(PURSLANE_SDC)

proc clock_tree_mean {clock} {
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  set total 0.0
  dict for {pin corners} $pins {
    set total [expr {$total + [dict get $corners slow]}]
  }
  return [expr {$total / [dict size $pins] * 1e12}]
}

set gate_location [[lindex $gate_pins 0] getInst]
lassign [$gate_location getLocation] gate_x gate_y
set dbu [$block getDbUnitsPerMicron]
set location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]]
for {set count 0} {$count < 16} {incr count} {
  estimate_parasitics -placement
  set lane [clock_tree_mean clk_lane]
  set divided [expr {([clock_tree_mean clk_half] + [clock_tree_mean clk_qtr]) / 2}]
  puts [format "clock_tree: mean latency at SS, clk_lane %.1f ps, divided clocks %.1f ps" $lane $divided]
  if {$divided - $lane < 12} {
    break
  }
  set loads {}
  foreach pin [get_pins -of_objects [get_nets [$port_net getName]]] {
    if {[get_property $pin direction] eq "input" && [sta::sta_to_db_pin $pin] ni $gate_pins} {
      lappend loads $pin
    }
  }
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [$port_net getName] -load_pins $loads \
    -location $location -buffer_name clk_lane_balance_$count -net_name clk_lane_balance_$count
}

# Whether a clock net hangs from the named root through buffers alone, with
# no clock gate between them.
proc clock_tree_ungated {net root} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getName] eq $root} {
      return 1
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# macro clock pins
# Each macro gets a clock buffer of its own at its clock pin, driven from
# the net above the leaf that clocks most of its ungated input registers
# (enables and those loaded every cycle). The macro then sees about the
# leaf's arrival without loading the leaf with its 25 fF pin and the wire up
# the channel. Registers behind a functional clock gate are left out, since
# the macro must see every clk_qtr edge.
set macro_buffers {}
foreach {macro_name clock_net_name} $::purslane_macro_clocks {
  set macro [$block findInst $macro_name]
  set leaves {}
  foreach pin [$macro getITerms] {
    if {![$pin isInputSignal] || [[$pin getMTerm] getName] eq "clk"} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    set register [clock_tree_driver $net]
    if {$register eq "" || ![regexp {^(SDF|DFF)} [[$register getMaster] getName]]} {
      continue
    }
    set leaf [[$register findITerm CLK] getNet]
    if {[clock_tree_ungated $leaf $clock_net_name]} {
      dict incr leaves [$leaf getName]
    }
  }
  if {[dict size $leaves] == 0} {
    error "after_clock_tree.tcl: no ungated input register found for $macro_name"
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $leaves]
  set leaf [$block findNet [lindex $ranked 0]]
  set leaf_driver [clock_tree_driver_buffer $leaf]
  set parent [[$leaf_driver findITerm A] getNet]

  set name macro_clock_[llength $macro_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $output
  set box [[$macro findITerm clk] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  lappend macro_buffers $name
  [$macro findITerm clk] connect $output
  puts "clock_tree: $macro_name on [$output getName] beside [$leaf getName] ([lindex $ranked 1] of [tcl::mathop::+ {*}[dict values $leaves]] input registers)"
}
global_connect
detailed_placement

# constraints with the tree
# Port budgets count from the mean clock arrival at the port registers,
# which exists only now, so the SDC is read again. The flow also leaves
# scan_en free from here on, so the shift paths are timed and get hold
# repair along with the functional ones.
source $::env(PURSLANE_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
