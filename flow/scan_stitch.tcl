# Scan chains stitched by location, once cells and pins have a first placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set domains {clk_lane clk_half clk_qtr clk_ring}

proc scan_plain_name {name} {
  return [string map {\\ ""} $name]
}

# Follow a net back through buffers and inverters to the pin or port that
# drives it.
proc scan_net_driver {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list port [$port getName]]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [list inst $inst]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list none ""]
    }
  }
  return [list none ""]
}

# Remove buffers and tie cells whose output no longer drives anything.
proc scan_drop_dangling {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} {
        return
      }
      set driver [$pin getInst]
    }
    odb::dbNet_destroy $net
    if {$driver eq "" || ![regexp {^(BUF|HB|TIE)} [[$driver getMaster] getName]]} {
      return
    }
    set input [$driver findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
  }
}

proc scan_place_near {block inst x y} {
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# flops by domain
set domain_of [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  set clocks [lsort -unique $clocks]
  # Without case analysis on scan_mode the ring clock mux also passes clk_lane.
  if {$clocks eq {clk_lane clk_ring}} {
    set clocks clk_ring
  }
  if {[llength $clocks] != 1 || [lsearch $domains $clocks] < 0} {
    error "scan stitch: [$inst getName] is clocked by {$clocks}"
  }
  dict set domain_of $inst $clocks
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain_of $inst]} {
    error "scan stitch: [$inst getName] has no clock"
  }
}

# synchronizer first stages
# A first stage is the first_stage register of a sync_2ff (reset_sync holds
# one), or any flop whose D cone reaches a reset pin or a flop on the other
# side of the ring crossing. Only chain ends are asked, so the cones are few.
proc scan_first_stage {flop domain_of} {
  if {[regexp {(^|\.)first_stage(\[[0-9]+\])?(\$|$)} [scan_plain_name [$flop getName]]]} {
    return 1
  }
  set ring [expr {[dict get $domain_of $flop] eq "clk_ring"}]
  set pending [list [[$flop findITerm D] getNet]]
  set seen [dict create]
  while {[llength $pending] > 0 && [dict size $seen] < 2000} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach port [$net getBTerms] {
      if {[string match rst_* [$port getName]]} {
        return 1
      }
    }
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} {
        continue
      }
      set source [$pin getInst]
      if {[dict exists $domain_of $source]} {
        if {([dict get $domain_of $source] eq "clk_ring") != $ring} {
          return 1
        }
      } elseif {![[$source getMaster] isSequential] && [[$source getMaster] getType] ne "BLOCK"} {
        foreach input [$source getITerms] {
          if {[$input isInputSignal]} {
            lappend pending [$input getNet]
          }
        }
      }
    }
  }
  return 0
}

# chains per domain
# Each domain gets one chain, and every further chain goes to the domain
# whose chains are longest at that point.
set members [dict create]
foreach domain $domains {
  dict set members $domain {}
}
dict for {inst domain} $domain_of {
  dict lappend members $domain $inst
}
set shares [dict create]
foreach domain $domains {
  if {[llength [dict get $members $domain]] == 0} {
    error "scan stitch: no flop in $domain"
  }
  dict set shares $domain 1
}
for {set extra [llength $domains]} {$extra < $chain_count} {incr extra} {
  set longest ""
  set longest_length -1
  foreach domain $domains {
    set length [expr {double([llength [dict get $members $domain]]) / [dict get $shares $domain]}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr shares $longest
}

# chain order
# A domain is cut into vertical stripes of equal flop count, one per chain.
# Each stripe is walked north in rows along its west half and back south
# along its east half, so both ends lie near the south edge.
proc scan_rows {flops band ascending} {
  set rows [dict create]
  foreach flop $flops {
    lassign [$flop getLocation] x y
    dict lappend rows [expr {int($y / $band)}] [list $flop $x]
  }
  set order {}
  set westward 0
  foreach row [lsort -integer [expr {$ascending ? "-increasing" : "-decreasing"}] [dict keys $rows]] {
    set sorted [lsort -integer -index 1 [expr {$westward ? "-decreasing" : "-increasing"}] [dict get $rows $row]]
    foreach entry $sorted {
      lappend order [lindex $entry 0]
    }
    set westward [expr {!$westward}]
  }
  return $order
}

set chains {}
foreach domain $domains {
  set flops {}
  foreach flop [dict get $members $domain] {
    lappend flops [list $flop [lindex [$flop getLocation] 0]]
  }
  set flops [lsort -integer -index 1 $flops]
  set share [dict get $shares $domain]
  set total [llength $flops]
  for {set part 0} {$part < $share} {incr part} {
    set first [expr {$part * $total / $share}]
    set last [expr {($part + 1) * $total / $share - 1}]
    set stripe {}
    set x_sum 0.0
    foreach entry [lrange $flops $first $last] {
      lappend stripe [lindex $entry 0]
      set x_sum [expr {$x_sum + [lindex $entry 1]}]
    }
    set half [expr {[llength $stripe] / 2}]
    set west [lrange $stripe 0 [expr {$half - 1}]]
    set east [lrange $stripe $half end]
    # Rows about as tall as the spacing between flops keep each step short.
    lassign [[lindex $stripe 0] getLocation] x_min
    lassign [[lindex $stripe end] getLocation] x_max
    set core [$block getCoreArea]
    set area [expr {double(max($x_max - $x_min, $dbu)) * ([$core yMax] - [$core yMin])}]
    set band [expr {max(int(sqrt($area / [llength $stripe])), 1)}]
    set order [concat [scan_rows $west $band 1] [scan_rows $east $band 0]]
    lappend chains [list $domain [expr {$x_sum / [llength $stripe]}] $order]
  }
}

# ports
# Chains and scan_in pins are paired in west-to-east order, and a chain runs
# backwards when its scan_out pin lies west of its scan_in pin.
proc scan_pin_center {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan stitch: port $name is missing"
  }
  set box [$port getBBox]
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    error "scan stitch: port $name is not placed"
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The ring chain always takes the last pair of ports, because mode func
# times that scan_out on clk_ring and the others on clk_lane.
set ring_index [expr {$chain_count - 1}]
set indices {}
for {set index 0} {$index < $ring_index} {incr index} {
  lappend indices [list $index [lindex [scan_pin_center $block "scan_in\[$index\]"] 0]]
}
set indices [lsort -integer -index 1 $indices]
set ring_chains [lsearch -all -inline -index 0 $chains clk_ring]
if {[llength $ring_chains] != 1} {
  error "scan stitch: [llength $ring_chains] chains in clk_ring, one expected"
}
set chains [lsort -real -index 1 [lsearch -all -inline -not -index 0 $chains clk_ring]]
lappend chains [lindex $ring_chains 0]
lappend indices [list $ring_index 0]

set records {}
foreach chain $chains entry $indices {
  lassign $chain domain center order
  set index [lindex $entry 0]
  set in_name "scan_in\[$index\]"
  set out_name "scan_out\[$index\]"
  lassign [scan_pin_center $block $in_name] in_x in_y
  lassign [scan_pin_center $block $out_name] out_x out_y
  if {$out_x < $in_x} {
    set order [lreverse $order]
  }

  # The chain must not end on a synchronizer's first stage, because scan_out
  # would then load it. The nearest other flop moves to the end instead.
  if {[scan_first_stage [lindex $order end] $domain_of]} {
    set moved -1
    for {set position [expr {[llength $order] - 2}]} {$position >= 0} {incr position -1} {
      if {![scan_first_stage [lindex $order $position] $domain_of]} {
        set moved $position
        break
      }
    }
    if {$moved < 0} {
      error "scan stitch: chain $index in $domain holds only synchronizer first stages"
    }
    set flop [lindex $order $moved]
    set order [concat [lreplace $order $moved $moved] [list $flop]]
  }

  regexp {_ASAP7_75t_([A-Z]+)$} [[[lindex $order 0] getMaster] getName] -> flavor
  set buffer_master [$db findMaster "BUFx2_ASAP7_75t_$flavor"]
  if {$buffer_master eq "NULL"} {
    error "scan stitch: no BUFx2_ASAP7_75t_$flavor"
  }

  # scan_in buffer
  set port [$block findBTerm $in_name]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block $in_name]
    $port connect $port_net
  }
  set head ""
  foreach pin [$port_net getITerms] {
    if {[regexp {^BUF} [[[$pin getInst] getMaster] getName]] && [[$pin getMTerm] getName] eq "A"} {
      set head [[[$pin getInst] findITerm Y] getNet]
    } else {
      error "scan stitch: $in_name already drives [[$pin getInst] getName]"
    }
  }
  if {$head eq ""} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
    set head [odb::dbNet_create $block "scan_chain_${index}_in"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $head
    scan_place_near $block $buffer $in_x $in_y
  }

  # shift path
  set previous $head
  foreach flop $order {
    set shift_in [$flop findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # scan_out buffer
  # The RTL ties scan_out low. The buffer nearest the pin is kept and fed
  # from the chain, and the tie behind it is removed.
  set port [$block findBTerm $out_name]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block $out_name]
    $port connect $port_net
  }
  set driver ""
  foreach pin [$port_net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    } else {
      error "scan stitch: $out_name also loads [[$pin getInst] getName]"
    }
  }
  set driver_cell [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
  if {[regexp {^BUF} $driver_cell]} {
    set input [$driver findITerm A]
    set old [$input getNet]
    lassign [scan_net_driver $old] kind source
    if {$kind eq "inst" && ![string match TIE* [[$source getMaster] getName]]} {
      error "scan stitch: $out_name is driven by [$source getName]"
    }
    $input disconnect
    $input connect $previous
    scan_drop_dangling $old
  } elseif {$driver eq "" || [string match TIE* $driver_cell]} {
    if {$driver ne ""} {
      odb::dbInst_destroy $driver
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    scan_place_near $block $buffer $out_x $out_y
  } else {
    error "scan stitch: $out_name is driven by [$driver getName]"
  }

  set length [llength $order]
  puts "scan stitch: chain $index in $domain, $length flops, scan_in x [expr {$in_x / $dbu}] um"
  lappend records [list $index $domain $order]
}

# chain description
# SDFH shifts SI into QN inverted, so flop k of a chain holds the scan_in bit
# inverted when k is odd, and a chain of odd length inverts.
set path [file join $::env(RESULTS_DIR) scan_chains.json]
set file [open $path w]
puts $file "{\n  \"chains\": \["
set chain_lines {}
foreach record [lsort -integer -index 0 $records] {
  lassign $record index domain order
  set length [llength $order]
  set flop_lines {}
  set position 0
  foreach flop $order {
    incr position
    set inverted [expr {$position % 2 ? "true" : "false"}]
    lappend flop_lines "        {\"name\": \"[scan_plain_name [$flop getName]]\", \"inverted\": $inverted}"
  }
  set inverted [expr {$length % 2 ? "true" : "false"}]
  lappend chain_lines [join [list \
    "    {\"index\": $index, \"domain\": \"$domain\", \"scan_in\": \"scan_in\[$index\]\",\
\"scan_out\": \"scan_out\[$index\]\", \"length\": $length, \"inverted\": $inverted, \"flops\": \[" \
    [join $flop_lines ",\n"] \
    "    \]}"] "\n"]
}
puts $file [join $chain_lines ",\n"]
puts $file "  \]\n}"
close $file
puts "scan stitch: [llength $records] chains, [dict size $domain_of] flops, written to $path"
