# Clock tree balance after the builder, then timing repair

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

# Late clock arrival in ps at every register, macro and clock gate, by
# instance
proc clock_tree_arrivals {} {
  estimate_parasitics -placement
  set pins [concat [all_registers -clock_pins -edge_triggered] \
    [get_pins -of_objects [get_cells -filter "ref_name=~ICG*" *] -filter "lib_pin_name==CLK"]]
  set found [dict create]
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      dict set found [[sta::sta_to_db_pin $pin] getInst] $arrival
    }
  }
  return $found
}

# mean arrival at the loads of a net
proc clock_tree_net_arrival {net} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "after_clock_tree.tcl: no clock arrives on [$net getName]"
  }
  return [expr {$total / $count}]
}

# A net and the nets above it through buffers, nearest first
proc clock_tree_chain {net} {
  set chain [list $net]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    lappend chain $net
  }
  return $chain
}

# Instances below a net through buffers
proc clock_tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      if {[$pin getIoType] ne "INPUT"} {
        continue
      }
      set inst [$pin getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

# divider gates on the root
# The builder's latency balancing reads no clock path at the divided
# registers (CTS-0179) and delays both divider gates by about 450 ps at SS.
# Its delay buffers are therefore removed and the gates are taken straight
# onto the clk_lane port net, so the three trees are balanced below by our
# own buffers.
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
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set delay_master [[ord::get_db] findMaster $::env(PURSLANE_CLOCK_DELAY_CELL)]
set gate_pins {}
foreach pattern {*half_gate.gate *qtr_gate.gate} {
  set gate [sta::sta_to_db_inst [get_cells $pattern]]
  set gate_pin [$gate findITerm CLK]
  $gate_pin disconnect
  $gate_pin connect $port_net
  lappend gate_pins $gate_pin
}

# functional clock gates
# The builder gives the clock gates of clk_lane a tree of their own, rooted
# in the middle of the block with long wires out to the gates, so registers
# behind a gate came out about 120 ps behind the others. Hanging the gates
# on the register tree instead loads its upper levels with their wires and
# slows every register. The gates are therefore grouped by place, and each
# group gets one BUFx12 of its own on a trunk buffer at the clk_lane pin.
# A group takes delay buffers until its latest register arrives within
# 25 ps below the latest ungated one. A group far from the pin is fed from
# the register tree above its nearest leaf instead, below the tree's root,
# and moves up that tree while its registers trail.
set ::clock_tree_built 1
source $::env(PURSLANE_SDC)

# Arrivals, and the latest register on a leaf of the clk_lane register tree
proc clock_tree_ungated_latest {} {
  set arrivals [clock_tree_arrivals]
  set latest ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clkbuf_leaf_.*_clk_lane_regs$} [$inst getName]]} {
      continue
    }
    foreach sink [clock_tree_sinks [[$inst findITerm Y] getNet]] {
      if {[dict exists $arrivals $sink] && ![string match ICG* [[$sink getMaster] getName]]} {
        set arrival [dict get $arrivals $sink]
        if {$latest eq "" || $arrival > $latest} {
          set latest $arrival
        }
      }
    }
  }
  if {$latest eq ""} {
    error "after_clock_tree.tcl: no register hangs from a leaf of clk_lane_regs"
  }
  return [list $arrivals $latest]
}

# Latest register behind a group of gates
proc clock_tree_gated {gates arrivals} {
  set latest ""
  foreach gate $gates {
    foreach sink [clock_tree_sinks [[$gate findITerm GCLK] getNet]] {
      if {[dict exists $arrivals $sink]} {
        set arrival [dict get $arrivals $sink]
        if {$latest eq "" || $arrival > $latest} {
          set latest $arrival
        }
      }
    }
  }
  return $latest
}

lassign [clock_tree_ungated_latest] arrivals target

# leaves of the register tree
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_.*_clk_lane_regs$} [$inst getName]]} {
    lappend leaves $inst
  }
}

# groups by place
set reach [expr {25 * $dbu}]
set groups {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [regexp {(half|qtr)_gate\.gate$} [$inst getName]]} {
    continue
  }
  if {[lindex [clock_tree_chain [[$inst findITerm CLK] getNet]] end] ne $port_net} {
    continue
  }
  if {[clock_tree_gated [list $inst] $arrivals] eq ""} {
    continue
  }
  lassign [$inst getLocation] x y
  set joined 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] gates sum_x sum_y
    set count [llength $gates]
    if {abs($x - $sum_x / $count) + abs($y - $sum_y / $count) <= $reach} {
      lset groups $index [list [concat $gates [list $inst]] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend groups [list [list $inst] $x $y]
  }
}

# trunk and group feeds
set trunk [odb::dbInst_create $block $buffer_master clock_gate_trunk]
set trunk_net [odb::dbNet_create $block clock_gate_trunk_net]
$trunk_net setSigType CLOCK
[$trunk findITerm A] connect $port_net
[$trunk findITerm Y] connect $trunk_net
set root_gate [sta::sta_to_db_inst [get_cells *half_gate.gate]]
lassign [$root_gate getLocation] root_x root_y
$trunk setLocation $root_x $root_y
$trunk setPlacementStatus PLACED

set feeds {}
foreach group $groups {
  lassign $group gates sum_x sum_y
  set x [expr {$sum_x / [llength $gates]}]
  set y [expr {$sum_y / [llength $gates]}]
  set below 0.0
  foreach gate $gates {
    set below [expr {max($below, [clock_tree_gated [list $gate] $arrivals] - [dict get $arrivals $gate])}]
  }
  if {abs($x - $root_x) + abs($y - $root_y) <= 100 * $dbu} {
    set chain [list $trunk_net]
  } else {
    set nearest ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < $closest} {
        set nearest $leaf
        set closest $distance
      }
    }
    set chain [lrange [clock_tree_chain [[$nearest findITerm A] getNet]] 0 end-2]
    if {[llength $chain] == 0} {
      set chain [list $trunk_net]
    }
  }

  # A BUFx12 with its gates takes about 40 ps.
  set level [expr {[llength $chain] - 1}]
  for {set index 0} {$index < $level} {incr index} {
    if {[clock_tree_net_arrival [lindex $chain $index]] + 40 + $below <= $target} {
      set level $index
      break
    }
  }

  set name clock_gate_feed_[llength $feeds]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  [$buffer findITerm A] connect [lindex $chain $level]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  foreach gate $gates {
    set pin [$gate findITerm CLK]
    $pin disconnect
    $pin connect $output
  }
  lappend feeds [list $gates $chain $level $buffer 0]
}

# the builder's gate tree
# Its buffers and dummy loads are deleted once nothing else hangs below them.
set deleted 1
while {$deleted} {
  set deleted 0
  foreach inst [$block getInsts] {
    if {[string match clkload* [$inst getName]]} {
      set input [[$inst findITerm A] getNet]
      set loaded 0
      if {$input ne "NULL"} {
        foreach pin [$input getITerms] {
          if {[$pin getIoType] eq "INPUT" && ![string match clkload* [[$pin getInst] getName]]} {
            set loaded 1
          }
        }
      }
      if {!$loaded} {
        odb::dbInst_destroy $inst
        incr deleted
      }
      continue
    }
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

# feed adjustment
# The head is the first buffer of a group's feed, the group's own buffer or
# the delay buffer last put ahead of it. A group whose latest register
# trails the latest ungated one gives up its head delay buffer, or moves its
# feed up the tree when it has none. A group more than 20 ps early takes
# delay buffers of about 17 ps each at the slow corner. The window is wider
# than one stage, so the rounds settle.
set window 20
for {set round 0} {$round < 12} {incr round} {
  lassign [clock_tree_ungated_latest] arrivals target
  set changed 0
  for {set index 0} {$index < [llength $feeds]} {incr index} {
    lassign [lindex $feeds $index] gates chain level head delays
    set latest [clock_tree_gated $gates $arrivals]
    if {$latest > $target && $delays > 0} {
      set output [[$head findITerm Y] getNet]
      set next ""
      foreach pin [$output getITerms] {
        if {[$pin isInputSignal]} {
          set next $pin
        }
      }
      $next disconnect
      $next connect [lindex $chain $level]
      odb::dbInst_destroy $head
      odb::dbNet_destroy $output
      set head [$next getInst]
      incr delays -1
      incr changed
    } elseif {$latest > $target && $level < [llength $chain] - 1} {
      incr level
      set pin [$head findITerm A]
      $pin disconnect
      $pin connect [lindex $chain $level]
      incr changed
    } elseif {$latest < $target - $window} {
      set stages [expr {max(1, int(($target - $window / 2 - $latest) / 17))}]
      for {set stage 0} {$stage < $stages} {incr stage} {
        set name clock_gate_delay_${index}_$delays
        set delay [odb::dbInst_create $block $delay_master $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$delay findITerm A] connect [lindex $chain $level]
        [$delay findITerm Y] connect $output
        set pin [$head findITerm A]
        $pin disconnect
        $pin connect $output
        $delay setLocation {*}[$head getLocation]
        $delay setPlacementStatus PLACED
        set head $delay
        incr delays
      }
      incr changed
    }
    lset feeds $index [list $gates $chain $level $head $delays]
  }
  if {$changed == 0} {
    break
  }
}
foreach feed $feeds {
  lassign $feed gates chain level head delays
  puts [format "clock_tree: %d clock gates fed from %s with %d delay buffers, their registers by %.1f ps, ungated registers by %.1f ps" \
    [llength $gates] [[lindex $chain $level] getName] $delays [clock_tree_gated $gates $arrivals] $target]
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
# that its input registers hang from: the net above their leaf, or for
# registers behind a functional clock gate the gate's input net. The most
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

# Each clock pin is driven by a BUFx12 beside it, which is fed by a second
# BUFx12 standing at the driver of the feed net. The pin loads its net like
# about 25 flops and stands up to 60 um from the registers, so a single
# buffer at the registers' leaf left the pin 60 to 70 ps behind them, and a
# single buffer at the pin hung a long wire on the feed net. The feed then
# moves along the tree until the pin arrives with the earliest of the
# macro's input registers, which also spares hold buffers on the macro
# inputs.
set macro_feeds [dict create]
set quarter_root [[[sta::sta_to_db_inst [get_cells *qtr_gate.gate]] findITerm GCLK] getNet]

# Place of the instance that drives a net
proc clock_tree_driver_location {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [[$pin getInst] getLocation]
    }
  }
  error "after_clock_tree.tcl: [$net getName] has no driver"
}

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
  set source [$block findNet [lindex $ranked 0]]

  set box [[$macro findITerm clk] getBBox]
  set net $source
  set locations [list [clock_tree_driver_location $source] [list [$box xMin] [$box yMin]]]
  set buffers {}
  foreach location $locations {
    set name macro_clock_[expr {2 * [dict size $macro_feeds] + [llength $buffers]}]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    set net $output
  }
  [$macro findITerm clk] connect $net
  dict set macro_feeds $macro [list [lindex $buffers 0] [clock_tree_chain $source] 0 [lindex $buffers 0] 0]
}
global_connect
detailed_placement

# Input registers of a macro, the startpoints of its data, address and
# enable pins
proc clock_tree_inputs {macro arrivals} {
  set cell [get_cells -filter "ref_name==[[$macro getMaster] getName]" *]
  set cell [lmap one $cell {expr {[sta::sta_to_db_inst $one] eq $macro ? $one : [continue]}}]
  set pins [get_pins -of_objects $cell -filter "direction==input"]
  set pins [lmap pin $pins {expr {[get_property $pin lib_pin_name] eq "clk" ? [continue] : $pin}}]
  set found [dict create]
  foreach pin [get_fanin -to $pins -startpoints_only -flat] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {$inst ne $macro && [dict exists $arrivals $inst]} {
      dict set found $inst [dict get $arrivals $inst]
    }
  }
  return [dict values $found]
}

# feed choice
# The first round takes the lowest net from which the pin arrives no later
# than 5 ps after the earliest input register. The later rounds put delay
# stages of about 17 ps each ahead of the feed buffer while the pin is more
# than half a stage early, or move the feed up once more while the pin
# trails, until no macro changes. A pin left up to 15 ps early, as with
# whole BUFx12 stages of about 20 ps, put one macro 31.3 ps before the latest
# clk_half register at the crossing (run route-taps16-clean). With a single
# round after the move up, a feed that moved up in that round stayed 22 ps
# early and left the pair 0 last-good pin 33.7 ps before the latest
# clk_half register at SS (run layout-v20).
set settled 0
for {set round 0} {$round < 8} {incr round} {
  set arrivals [clock_tree_arrivals]
  set changed 0
  dict for {macro feed} $macro_feeds {
    lassign $feed buffer chain level head delays
    set registers [lsort -real [clock_tree_inputs $macro $arrivals]]
    if {[llength $registers] == 0} {
      error "after_clock_tree.tcl: [$macro getName] has no input register"
    }
    set early [lindex $registers 0]
    set late [lindex $registers end]
    set arrival [dict get $arrivals $macro]
    if {$settled} {
      puts [format "clock_tree: %s fed from %s (%d levels up) with %d delay buffers, clock pin at %.1f ps, input registers %.1f to %.1f ps" \
        [$macro getName] [[lindex $chain $level] getName] $level $delays $arrival $early $late]
      continue
    }

    set best $level
    if {$round == 0} {
      set feed_arrival [clock_tree_net_arrival [lindex $chain $level]]
      set best [expr {[llength $chain] - 1}]
      for {set index 0} {$index < [llength $chain]} {incr index} {
        if {$arrival - $feed_arrival + [clock_tree_net_arrival [lindex $chain $index]] <= $early + 5} {
          set best $index
          break
        }
      }
    } elseif {$arrival > $early + 10 && $level < [llength $chain] - 1} {
      set best [expr {$level + 1}]
    } elseif {$arrival < $early - 8} {
      incr changed
      set stages [expr {max(1, round(($early - $arrival) / 17.0))}]
      for {set stage 0} {$stage < $stages} {incr stage} {
        set name [$buffer getName]_delay_$delays
        set delay [odb::dbInst_create $block $delay_master $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$delay findITerm A] connect [lindex $chain $level]
        [$delay findITerm Y] connect $output
        set pin [$head findITerm A]
        $pin disconnect
        $pin connect $output
        $delay setLocation {*}[$head getLocation]
        $delay setPlacementStatus PLACED
        set head $delay
        incr delays
      }
    }
    if {$best != $level} {
      incr changed
      set level $best
      set pin [$head findITerm A]
      $pin disconnect
      $pin connect [lindex $chain $level]
      $head setLocation {*}[clock_tree_driver_location [lindex $chain $level]]
    }
    dict set macro_feeds $macro [list $buffer $chain $level $head $delays]
  }
  if {$settled} {
    break
  }
  if {($round > 0 && $changed == 0) || $round == 6} {
    set settled 1
  }
}

# divided clocks at the crossing
# The restore bus runs from the macros to clk_half registers and the save
# data from clk_half registers to the macro input registers, and hold there
# needs both clocks within about 30 ps. The earlier divider gate takes
# BUFx12 stages ahead of its clock pin while the widest difference between
# the two sets shrinks, and a stage that widens it is taken out again.
# The last stage then takes the buffer of the list below that leaves the
# sets closest, since whole stages of 17 to 20 ps are too coarse. Balancing
# the middles within 10 ps instead left the sets' ends 26.1 ps apart at this
# stage and 33.7 ps after routing (run layout-v20).
source [file join [file dirname [info script]] divided_crossing.tcl]
lassign [divided_crossing_sets] half_side quarter_side

# arrival span of a set of instances, earliest and latest
proc clock_tree_span {instances arrivals} {
  set values [lsort -real [lmap inst $instances {dict get $arrivals $inst}]]
  return [list [lindex $values 0] [lindex $values end]]
}

set stages 0
set best ""
for {set round 0} {$round < 6} {incr round} {
  set arrivals [clock_tree_arrivals]
  lassign [clock_tree_span [dict keys $half_side] $arrivals] half_early half_late
  lassign [clock_tree_span [dict keys $quarter_side] $arrivals] quarter_early quarter_late
  set widest [expr {max($half_late - $quarter_early, $quarter_late - $half_early)}]
  puts [format "clock_tree: crossing registers at %.1f to %.1f ps on clk_half and %.1f to %.1f ps on clk_qtr, widest %.1f ps (%d and %d registers)" \
    $half_early $half_late $quarter_early $quarter_late $widest [dict size $half_side] [dict size $quarter_side]]
  if {$best ne "" && $widest >= $best} {
    lassign $last delay pin above
    set output [[$delay findITerm Y] getNet]
    $pin disconnect
    $pin connect $above
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
    incr stages -1
    puts "clock_tree: the last stage ahead of a divider gate is taken out again"
    break
  }
  set best $widest
  if {$widest <= 10} {
    break
  }
  set half [expr {($half_early + $half_late) / 2}]
  set quarter [expr {($quarter_early + $quarter_late) / 2}]
  set pattern [expr {$half < $quarter ? "*half_gate.gate" : "*qtr_gate.gate"}]
  set gate [sta::sta_to_db_inst [get_cells $pattern]]
  set pin [$gate findITerm CLK]
  set above [$pin getNet]
  set name divided_delay_$stages
  set delay [odb::dbInst_create $block $buffer_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$delay findITerm A] connect $above
  [$delay findITerm Y] connect $output
  $pin disconnect
  $pin connect $output
  $delay setLocation {*}[$gate getLocation]
  $delay setPlacementStatus PLACED
  set last [list $delay $pin $above]
  incr stages
}

proc clock_tree_widest {half_side quarter_side} {
  set arrivals [clock_tree_arrivals]
  lassign [clock_tree_span [dict keys $half_side] $arrivals] half_early half_late
  lassign [clock_tree_span [dict keys $quarter_side] $arrivals] quarter_early quarter_late
  return [expr {max($half_late - $quarter_early, $quarter_late - $half_early)}]
}

if {$stages > 0} {
  set delay [$block findInst divided_delay_[expr {$stages - 1}]]
  set chosen [[$delay getMaster] getName]
  set best [clock_tree_widest $half_side $quarter_side]
  foreach name {BUFx16f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
      BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "after_clock_tree.tcl: no cell $name"
    }
    $delay swapMaster $master
    set widest [clock_tree_widest $half_side $quarter_side]
    if {$widest < $best} {
      set best $widest
      set chosen $name
    }
  }
  $delay swapMaster [[ord::get_db] findMaster $chosen]
  puts [format "clock_tree: %d stages ahead of the divider gates, the last a %s, widest %.1f ps" $stages $chosen $best]
}

# tree balance
# The port drives the divider gates beside it and one buffer at the pin that
# carries every other root load, so the long wire to the register tree's
# root never slows the gates. Without that buffer the port net took about
# 23 fF, and the divided clocks' mean came out 25 ps later at the clock tree
# stage. clk_lane then takes delay stages at the pin until its mean register
# latency at the slow corner is within 8 ps of the divided clocks' mean.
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
set location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]]
for {set count 0} {$count < 16} {incr count} {
  estimate_parasitics -placement
  set lane [clock_tree_mean clk_lane]
  set divided [expr {([clock_tree_mean clk_half] + [clock_tree_mean clk_qtr]) / 2}]
  puts [format "clock_tree: mean latency at SS, clk_lane %.1f ps, divided clocks %.1f ps" $lane $divided]
  if {$count > 0 && $divided - $lane < 8} {
    break
  }
  set loads {}
  foreach pin [get_pins -of_objects [get_nets [$port_net getName]]] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[get_property $pin direction] eq "input" && [sta::sta_to_db_pin $pin] ni $gate_pins && ![string match divided_delay_* [$inst getName]]} {
      lappend loads $pin
    }
  }
  set master [expr {$count == 0 ? $buffer_master : $delay_master}]
  insert_buffer -buffer_cell [$master getName] -net [$port_net getName] -load_pins $loads \
    -location $location -buffer_name clk_lane_balance_$count -net_name clk_lane_balance_$count
}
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

# spare cells
# The clusters go in after the tree and its repair, into the sites left
# free, so that they displace no cell that the timing repair placed.
source [file join [file dirname [info script]] spare_cells.tcl]
