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
# The macro must see every clk_qtr edge, so it hangs from the ungated net
# that its input registers hang from: the net above their leaf, through a
# BUFx12 beside the leaf buffer, or for registers behind a functional clock
# gate the gate's input net, through one BUFx12 beside the gate and one at
# the macro pin. The buffers stand in for the stages that the registers see
# below that net, so the macro pin arrives with its registers. The most
# common source among the macro's input registers is taken.
proc clock_tree_source {net root} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getName] eq $root} {
      return ""
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set above [[$driver findITerm CLK] getNet]
      if {![clock_tree_ungated $above $root]} {
        return ""
      }
      return [list [$above getName] 2 $driver]
    }
    if {![regexp {^BUF} $master]} {
      return ""
    }
    set above [[$driver findITerm A] getNet]
    if {[clock_tree_ungated $above $root]} {
      return [list [$above getName] 1 $driver]
    }
    set net $above
  }
  return ""
}

# Every macro is on clk_qtr, whose ungated nets all hang through buffers
# from the divider gate's output.
set macro_buffers {}
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set quarter_root [[[sta::sta_to_db_inst [get_cells *qtr_gate.gate]] findITerm GCLK] getNet]
foreach macro_name $::purslane_macro_clocks {
  set macro [$block findInst $macro_name]
  set sources [dict create]
  set votes [dict create]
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
    set source [clock_tree_source [[$register findITerm CLK] getNet] [$quarter_root getName]]
    if {$source eq ""} {
      continue
    }
    dict set sources [lindex $source 0] $source
    dict incr votes [lindex $source 0]
  }
  if {[dict size $votes] == 0} {
    error "after_clock_tree.tcl: no input register of $macro_name hangs from [$quarter_root getName]"
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $votes]
  lassign [dict get $sources [lindex $ranked 0]] source_name stages anchor
  set net [$block findNet $source_name]
  set box [[$macro findITerm clk] getBBox]
  lassign [$anchor getLocation] anchor_x anchor_y
  set locations [list [list $anchor_x $anchor_y] [list [$box xMin] [$box yMin]]]

  for {set stage 0} {$stage < $stages} {incr stage} {
    set name macro_clock_[llength $macro_buffers]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[lindex $locations $stage]
    $buffer setPlacementStatus PLACED
    lappend macro_buffers $name
    set net $output
  }
  [$macro findITerm clk] connect $net
  puts "clock_tree: $macro_name on [$net getName], $stages stages from $source_name by [$anchor getName] ([lindex $ranked 1] of [tcl::mathop::+ {*}[dict values $votes]] input registers)"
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
