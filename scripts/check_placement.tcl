# Floorplan and scan targets on a placed purslane_lane database

set root [file normalize [file join [file dirname [info script]] ..]]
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

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# Follow a net back through buffers and inverters. Returns the kind of
# source (port, pin or none), the object and the number of inverters passed.
proc net_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list port $port $inversions]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return [list none "" $inversions]
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $cell]} {
      return [list pin $driver $inversions]
    }
    if {[string match INV* $cell]} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list none "" $inversions]
    }
  }
  return [list none "" $inversions]
}

# A synchronizer first stage is the first_stage register of a sync_2ff, or
# any flop whose D cone reaches a reset pin or a flop across the ring crossing.
proc first_stage {flop domain_of} {
  if {[regexp {(^|\.)first_stage(\[[0-9]+\])?(\$|$)} [plain [$flop getName]]]} {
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
      set master [$source getMaster]
      if {[dict exists $domain_of $source]} {
        if {([dict get $domain_of $source] eq "clk_ring") != $ring} {
          return 1
        }
      } elseif {![$master isSequential] && [$master getType] ne "BLOCK"} {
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

proc read_json_chains {path} {
  # The file is written by the stitch, one flop to a line.
  set chains [dict create]
  set file [open $path]
  set index ""
  while {[gets $file line] >= 0} {
    if {[regexp {"index": ([0-9]+),.*"length": ([0-9]+), "inverted": (true|false)} $line -> index length inverted]} {
      dict set chains $index [dict create length $length inverted $inverted flops {}]
    } elseif {[regexp {^\s*\{"name": "([^"]+)", "inverted": (true|false)\}} $line -> name]} {
      if {$index eq ""} {
        close $file
        error "flop line before any chain in $path"
      }
      dict with chains $index {
        lappend flops $name
      }
    }
  }
  close $file
  return $chains
}

# inputs
if {[catch {
  set placed [setting CHECK_ODB ""]
  set results [file dirname $placed]
  set floorplan [setting CHECK_FLOORPLAN_ODB [file join $results 2_1_floorplan.odb]]
  set chain_file [setting CHECK_CHAINS [file join $results scan_chains.json]]
  set sdc [setting CHECK_SDC [file join $root constraints func.sdc]]
  set config [setting CHECK_CONFIG [file join $root flow config.mk]]
  foreach path [list $placed $floorplan $chain_file $sdc $config] {
    if {![file isfile $path]} {
      error "$path is missing"
    }
  }
  read_db $placed
} message]} {
  puts "FAIL inputs: $message"
  puts "FAIL"
  exit 1
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# utilization
# Taken at the floorplan, before placement adds buffers. Every DFFHQN counts
# at the size of its SDFH twin, in case the swap has not yet run.
if {[catch {
  set floor_db [odb::dbDatabase_create]
  odb::read_db $floor_db $floorplan
  set floor_block [[$floor_db getChip] getBlock]
  set dbu [$floor_block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$floor_block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> size flavor]} {
      set twin [$floor_db findMaster "SDFH${size}_ASAP7_75t_$flavor"]
      if {$twin eq "NULL"} {
        error "[$master getName] has no SDFH twin"
      }
      set master $twin
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {$type eq "BLOCK"} {
      set macros [expr {$macros + $area}]
    } elseif {[string match CORE* $type] && ![regexp {WELLTAP|SPACER|ANTENNA} $type]} {
      set cells [expr {$cells + $area}]
    }
  }
  set floor_core [$floor_block getCoreArea]
  set core_area [expr {double([$floor_core dx]) * [$floor_core dy] / $dbu / $dbu}]
  set utilization [expr {100.0 * ($cells + $macros) / $core_area}]
  report [expr {abs($utilization - 54.0) <= 1.0}] utilization [format \
    "%.1f%% at the floorplan (target 54 +-1), %.0f um2 of cells and %.0f um2 of macros in %.0f um2 of core" \
    $utilization $cells $macros $core_area]
} message]} {
  report 0 utilization "could not run: $message"
}

# die
if {[catch {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  report [expr {abs($ratio - 2.0) <= 0.02}] die [format "%.2f x %.2f um, %.3f:1 east-west (target 2:1)" \
    [microns [$die dx]] [microns [$die dy]] $ratio]
} message]} {
  report 0 die "could not run: $message"
}

# macros
# Each pair stands with the mirrored active copy west of its last-good copy,
# both pin edges on the channel between them, in a row flush with the north
# or the south core edge.
if {[catch {
  set pairs [dict create]
  set problems {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set name [plain [$inst getName]]
    if {[regsub {u_active} $name {} key]} {
      dict set pairs $key active $inst
    } elseif {[regsub {u_last_good} $name {} key]} {
      dict set pairs $key last_good $inst
    } else {
      lappend problems "$name is neither copy"
    }
  }
  set channels {}
  dict for {key pair} $pairs {
    if {![dict exists $pair active] || ![dict exists $pair last_good]} {
      lappend problems "$key has one copy only"
      continue
    }
    set active [dict get $pair active]
    set last_good [dict get $pair last_good]
    set name [plain [$active getName]]
    if {[$active getOrient] ne "MY"} {
      lappend problems "$name is [$active getOrient], not MY"
    }
    if {[$last_good getOrient] ne "R0"} {
      lappend problems "[plain [$last_good getName]] is [$last_good getOrient], not R0"
    }
    set west [$active getBBox]
    set east [$last_good getBBox]
    foreach inst [list $active $last_good] {
      set box [$inst getBBox]
      if {[$box yMax] != [$core yMax] && [$box yMin] != [$core yMin]} {
        lappend problems "[plain [$inst getName]] is not flush with the north or south core edge"
      }
    }
    if {[$west yMin] != [$east yMin] || [$west xMax] >= [$east xMin]} {
      lappend problems "$name does not stand west of its last-good copy in one row"
      continue
    }
    lappend channels [list $name [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
  }
  set macro_count [expr {2 * [dict size $pairs]}]
  report [expr {[llength $problems] == 0 && $macro_count > 0}] macros \
    "$macro_count in [dict size $pairs] pairs[expr {[llength $problems] ? ", [join $problems {, }]" : ", active MY, last-good R0, flush with the core edges"}]"

  # keep-outs
  set problems {}
  set widths {}
  foreach channel $channels {
    lassign $channel name x0 y0 x1 y1
    lappend widths [format %.3f [microns [expr {$x1 - $x0}]]]
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && [$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend problems "no hard blockage over the channel of $name"
    }
    set inside 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "BLOCK" || [$inst getPlacementStatus] eq "NONE"} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        incr inside
      }
    }
    if {$inside > 0} {
      lappend problems "$inside cells in the channel of $name"
    }
    if {[microns [expr {$x1 - $x0}]] < 9.5} {
      lappend problems "the channel of $name is under 9.5 um"
    }
  }
  report [expr {[llength $problems] == 0 && [llength $channels] > 0}] keep-outs \
    "[llength $channels] channels [lsort -unique $widths] um wide[expr {[llength $problems] ? ", [join $problems {, }]" : ", blocked and empty"}]"
} message]} {
  report 0 macros "could not run: $message"
}

# pin sides
if {[catch {
  set sides {
    west {adc_* dac_* clk_lane rst_lane_n}
    east {tx_* dec_* burst_*}
    north {ring_* clk_ring rst_ring_n}
    south {scan_*}
  }
  set counts [dict create west 0 east 0 north 0 south 0]
  set problems {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$port getName]
    set wanted ""
    dict for {side patterns} $sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set wanted $side
        }
      }
    }
    set boxes {}
    foreach pin [$port getBPins] {
      lappend boxes {*}[$pin getBoxes]
    }
    if {[llength $boxes] == 0} {
      lappend problems "$name is not placed"
      continue
    }
    set box [lindex $boxes 0]
    set side ""
    if {[$box xMin] <= [$die xMin]} {
      set side west
    } elseif {[$box xMax] >= [$die xMax]} {
      set side east
    } elseif {[$box yMax] >= [$die yMax]} {
      set side north
    } elseif {[$box yMin] <= [$die yMin]} {
      set side south
    }
    if {$wanted eq ""} {
      lappend problems "$name belongs to no side"
    } elseif {$side ne $wanted} {
      lappend problems "$name is on the [expr {$side eq "" ? "inside" : $side}], not the $wanted"
    } else {
      dict incr counts $side
    }
  }
  set summary [join [lmap side {west east north south} {format "%d %s" [dict get $counts $side] $side}] ", "]
  report [expr {[llength $problems] == 0}] pins \
    "$summary[expr {[llength $problems] ? ", [llength $problems] misplaced, for example [lindex $problems 0]" : ""}]"
} message]} {
  report 0 pins "could not run: $message"
}

# chains
# Traced from each scan_out pin back to its scan_in pin, independently of the
# stitch, and compared with the chain description for the shift simulation.
if {[catch {
  set flavors {}
  foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavor]} {
      dict set flavors $flavor 1
    }
  }
  set library [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
  set names {R RVT L LVT SL SLVT}
  foreach flavor [dict keys $flavors] {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set found [lsort [glob -nocomplain [file join $library "asap7sc7p5t_${group}_[dict get $names $flavor]_SS_nldm_2*.lib*"]]]
      if {[llength $found] == 0} {
        error "no $group Liberty for flavor $flavor"
      }
      read_liberty [lindex $found 0]
    }
  }
  read_liberty [file join $library fakeram7_128x64.lib]
  read_sdc $sdc

  set domain_of [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
    if {$clocks eq {clk_lane clk_ring}} {
      set clocks clk_ring
    }
    dict set domain_of $inst $clocks
  }

  set problems {}
  set scan_flops 0
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match SDFH* $cell]} {
      incr scan_flops
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $cell]} {
      lappend problems "[plain [$inst getName]] is no scan flop ($cell)"
    }
  }

  set described [read_json_chains $chain_file]
  set on_chain [dict create]
  set domain_chains [dict create]
  set lengths {}
  for {set index 0} {$index < 16} {incr index} {
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set in_port [$block findBTerm "scan_in\[$index\]"]
    if {$out_port eq "NULL" || $in_port eq "NULL" || [$out_port getNet] eq "NULL"} {
      lappend problems "scan port $index is missing or open"
      continue
    }
    set order {}
    set inversions 0
    set net [$out_port getNet]
    set reached ""
    while {1} {
      lassign [net_source $net] kind source passed
      incr inversions $passed
      if {$kind eq "port"} {
        set reached [$source getName]
        break
      }
      if {$kind ne "pin" || [[$source getMTerm] getName] ne "QN" || ![string match SDFH* [[[$source getInst] getMaster] getName]]} {
        break
      }
      set flop [$source getInst]
      if {[dict exists $on_chain $flop] || [llength $order] > $scan_flops} {
        lappend problems "chain $index runs into [plain [$flop getName]] a second time"
        break
      }
      dict set on_chain $flop $index
      set order [linsert $order 0 $flop]
      incr inversions
      set net [[$flop findITerm SI] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    if {$reached ne "scan_in\[$index\]"} {
      lappend problems "chain $index does not reach scan_in\[$index\]"
      continue
    }
    set length [llength $order]
    lappend lengths $length
    set domains [lsort -unique [lmap flop $order {expr {[dict exists $domain_of $flop] ? [dict get $domain_of $flop] : "none"}}]]
    if {[llength $domains] != 1 || $domains eq "none"} {
      lappend problems "chain $index spans {$domains}"
    } else {
      dict lappend domain_chains $domains $index
    }

    # last flop
    set last [lindex $order end]
    if {[dict exists $domain_of $last] && [first_stage $last $domain_of]} {
      lappend problems "chain $index ends on the synchronizer first stage [plain [$last getName]]"
    }

    # description
    if {![dict exists $described $index]} {
      lappend problems "chain $index is not described in $chain_file"
      continue
    }
    set entry [dict get $described $index]
    set inverted [expr {$inversions % 2 ? "true" : "false"}]
    if {[dict get $entry flops] ne [lmap flop $order {plain [$flop getName]}]} {
      lappend problems "chain $index differs from its description"
    } elseif {[dict get $entry inverted] ne $inverted} {
      lappend problems "chain $index inverts ($inverted) unlike its description"
    }
  }
  set missing [expr {$scan_flops - [dict size $on_chain]}]
  if {$missing > 0} {
    lappend problems "$missing scan flops are on no chain"
  }
  foreach domain {clk_lane clk_half clk_qtr clk_ring} {
    if {![dict exists $domain_chains $domain]} {
      lappend problems "no chain in $domain"
    }
  }
  set summary [join [lmap domain [dict keys $domain_chains] {format "%s %d" $domain [llength [dict get $domain_chains $domain]]}] ", "]
  set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
  report [expr {[llength $problems] == 0 && [llength $lengths] == 16}] chains \
    "[llength $lengths] chains ($summary), $scan_flops flops, longest $longest[expr {[llength $problems] ? ", [llength $problems] faults, for example [lindex $problems 0]" : ""}]"
} message]} {
  report 0 chains "could not run: $message"
}

# routing layers
if {[catch {
  set file [open $config]
  set text [read $file]
  close $file
  if {![regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $text -> configured]} {
    error "MAX_ROUTING_LAYER is not set in $config"
  }
  set level [$block getMaxRoutingLayer]
  set stored [expr {$level > 0 ? [[[ord::get_db] getTech] findRoutingLayer $level] : "NULL"}]
  set stored [expr {$stored eq "NULL" ? "unset" : [$stored getName]}]
  set supply_layers {}
  set supply_ports 0
  foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND}} {
      continue
    }
    incr supply_ports
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  report [expr {$configured eq "M7" && $stored eq "M7" && $supply_ports >= 2 && $supply_layers eq "M9"}] \
    "routing layers" "MAX_ROUTING_LAYER $configured in the flow and $stored in the database (target M7),\
$supply_ports supply ports with pins on [expr {[llength $supply_layers] ? [join $supply_layers {, }] : "no layer"}] (target M9)"
} message]} {
  report 0 "routing layers" "could not run: $message"
}

if {$failures > 0} {
  puts "FAIL"
  exit 1
}
puts "PASS"
