# Clock tree targets on a purslane_lane database, one corner a session

set root [file normalize [file join [file dirname [info script]] ..]]
set failures 0

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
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

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc registers_of {pins} {
  set found [dict create]
  foreach pin $pins {
    set name [get_full_name [$pin instance]]
    if {[dict exists $::domain_of $name] && [get_property $pin lib_pin_name] ni {SI SE}} {
      dict set found $name 1
    }
  }
  return [dict keys $found]
}

# Data pins of the registers, clock and scan inputs left out. With scan_en
# held low in mode func a shift path carries no data, and mode scan times it.
proc pins_of {names direction} {
  set pins {}
  foreach name $names {
    foreach pin [get_pins -of_objects [dict get $::instance_of $name] -filter "direction==$direction"] {
      if {![get_property $pin is_register_clock] && [get_property $pin lib_pin_name] ni {SI SE}} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc in_domain {names clock} {
  return [lmap name $names {expr {[dict get $::domain_of $name] eq $clock ? $name : [continue]}}]
}

# crossing registers of two clocks
proc crossing {first second} {
  set found [dict create $first {} $second {}]
  foreach {from to} [list $first $second $second $first] {
    if {![dict exists $::startpoints $to]} {
      dict set ::startpoints $to [registers_of [get_fanin -to [pins_of [dict get $::sinks $to] input] -startpoints_only -flat]]
    }
    set launching [in_domain [dict get $::startpoints $to] $from]
    set capturing {}
    if {[llength $launching] > 0} {
      set capturing [in_domain [registers_of [get_fanout -from [pins_of $launching output] -endpoints_only -flat]] $to]
    }
    dict lappend found $from {*}$launching
    dict lappend found $to {*}$capturing
  }
  return [dict map {clock names} $found {lsort -unique $names}]
}

# widest arrival difference between two sets
proc widest {firsts seconds} {
  set worst {-1 "" ""}
  foreach first [list $firsts $seconds] second [list $seconds $firsts] {
    set late [lindex [lsort -real -decreasing -index 1 [lmap name $first {list $name [dict get $::latency_of $name]}]] 0]
    set early [lindex [lsort -real -index 1 [lmap name $second {list $name [dict get $::latency_of $name]}]] 0]
    set difference [expr {[lindex $late 1] - [lindex $early 1]}]
    if {$difference > [lindex $worst 0]} {
      set worst [list $difference [lindex $late 0] [lindex $early 0]]
    }
  }
  return $worst
}

# buffers ahead of a net
proc buffers_before {net} {
  set buffers {}
  while {$net ne "NULL" && [llength $buffers] < 64} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    lappend buffers [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $buffers
}

# inputs
if {[catch {
  set database [file normalize [setting CHECK_ODB ""]]
  set sdc [file normalize [setting CHECK_SDC [file join $root constraints func.sdc]]]
  set corner [string toupper [setting CHECK_CORNER SS]]
  set spef [expr {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne "" ? [file normalize $::env(CHECK_SPEF)] : ""}]
  foreach path [concat [list $database $sdc] $spef] {
    if {![file isfile $path]} {
      error "$path is missing"
    }
  }
  read_db $database
  set block [ord::get_db_block]

  set flavors [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavor]} {
      dict set flavors $flavor 1
    }
  }
  set library [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
  set names {R RVT L LVT SL SLVT}
  foreach flavor [dict keys $flavors] {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set found [lsort [glob -nocomplain [file join $library "asap7sc7p5t_${group}_[dict get $names $flavor]_${corner}_nldm_2*.lib*"]]]
      if {[llength $found] == 0} {
        error "no $group Liberty for flavor $flavor at $corner"
      }
      read_liberty [lindex $found 0]
    }
  }
  read_liberty [file join $library fakeram7_128x64.lib]
  if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
    error "the session's time unit is not the ps of the libraries and the SDC"
  }

  # The port budgets in the SDC take their reference pins from the built tree.
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {$spef ne ""} {
    read_spef $spef
  } else {
    source [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]
    # CHECK_CLOCK_LAYER estimates the clock wires on one layer, as the flow
    # does while it builds the tree.
    set layer [setting CHECK_CLOCK_LAYER none]
    if {$layer ne "none"} {
      set_wire_rc -clock -layer $layer
    }
    estimate_parasitics -placement
  }

  set source_arrival [dict create]
  foreach port {clk_lane clk_ring} {
    set arrival [get_property [sta::get_port_pin [get_ports $port]] arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no clock arrives at port $port"
    }
    dict set source_arrival $port $arrival
  }
  set root_port {clk_lane clk_lane clk_half clk_lane clk_qtr clk_lane clk_ring clk_ring}
  foreach clock [dict keys $root_port] {
    if {[llength [get_clocks -quiet $clock]] == 0} {
      error "the SDC defines no clock $clock"
    }
  }
} message]} {
  puts "FAIL inputs: $message"
  puts "FAIL"
  exit 1
}

source [file join [file dirname [info script]] spare_tie.tcl]

# sinks
# Register and macro clock pins by the one clock that reaches each, with the
# late rising arrival in ps behind the clock's port, its driving cell and the
# derates included. Clock gates and the divider gates are no registers, so
# they are no sinks.
if {[catch {
  set domain_of [dict create]
  set latency_of [dict create]
  set instance_of [dict create]
  set sinks [dict create]
  set strays {}
  set spare_flops 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [get_full_name [$pin instance]]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set arrival [get_property $pin arrival_max_rise]
    if {[llength $clocks] == 0 && [spare_clock_tied [[ord::get_db_block] findInst $name]]} {
      incr spare_flops
      continue
    }
    if {[llength $clocks] != 1 || ![dict exists $root_port [lindex $clocks 0]] || ![string is double -strict $arrival]} {
      lappend strays "[plain $name] ([expr {[llength $clocks] ? [join $clocks {, }] : "no clock"}])"
      continue
    }
    set clock [lindex $clocks 0]
    dict set domain_of $name $clock
    dict set latency_of $name [expr {$arrival - [dict get $source_arrival [dict get $root_port $clock]]}]
    dict set instance_of $name [$pin instance]
    dict lappend sinks $clock $name
  }
  report [expr {[llength $strays] == 0}] sinks [format "%s%s%s" \
    [join [lmap clock [dict keys $root_port] {format "%s %d" $clock [expr {[dict exists $sinks $clock] ? [llength [dict get $sinks $clock]] : 0}]}] ", "] \
    [expr {$spare_flops ? ", $spare_flops spare flops with their clock tied" : ""}] \
    [expr {[llength $strays] ? ", [llength $strays] with no single clock, for example [lindex $strays 0]" : ""}]]
} message]} {
  report 0 sinks "could not run: $message"
}

# insertion delay and skew by domain
foreach {clock limit} {clk_lane 350 clk_half 420 clk_qtr 420 clk_ring ""} {
  if {[catch {
    if {![dict exists $sinks $clock]} {
      error "no register is clocked by $clock"
    }
    set ranked [lsort -real -index 1 [lmap name [dict get $sinks $clock] {list $name [dict get $latency_of $name]}]]
    lassign [lindex $ranked 0] early_name early
    lassign [lindex $ranked end] late_name late
    set port [dict get $root_port $clock]
    if {$limit eq ""} {
      report 1 "latency $clock" [format "%d sinks, %.1f to %.1f ps from the %s port (no limit)" \
        [llength $ranked] $early $late $port]
    } else {
      report [expr {$late <= $limit}] "latency $clock" [format "%d sinks, %.1f to %.1f ps from the %s port (limit %d), latest %s" \
        [llength $ranked] $early $late $port $limit [plain $late_name]]
    }
    report [expr {$late - $early <= 80}] "skew $clock" [format "%.1f ps (limit 80), %s to %s" \
      [expr {$late - $early}] [plain $early_name] [plain $late_name]]
  } message]} {
    report 0 "latency $clock" "could not run: $message"
  }
}

# skew at crossing flops
set startpoints [dict create]
foreach {first second limit} {clk_lane clk_half 80 clk_lane clk_qtr 80 clk_half clk_qtr 30} {
  if {[catch {
    set found [crossing $first $second]
    set firsts [dict get $found $first]
    set seconds [dict get $found $second]
    if {[llength $firsts] == 0 || [llength $seconds] == 0} {
      error "no crossing flops ([llength $firsts] $first, [llength $seconds] $second)"
    }
    lassign [widest $firsts $seconds] difference late_name early_name
    report [expr {$difference <= $limit}] "crossing $first $second" [format \
      "%d %s and %d %s registers, widest %.1f ps (limit %d), %s at %.1f and %s at %.1f ps" \
      [llength $firsts] $first [llength $seconds] $second $difference $limit \
      [plain $late_name] [dict get $latency_of $late_name] [plain $early_name] [dict get $latency_of $early_name]]
  } message]} {
    report 0 "crossing $first $second" "could not run: $message"
  }
}

# macros against their input registers
# The input registers are the startpoints of the macro's address, data and
# enable pins, so buffers, hold buffers and the shift gate on the enables
# are passed.
if {[catch {
  set macros [lmap name [dict keys $domain_of] {
    expr {[[[sta::sta_to_db_inst [dict get $instance_of $name]] getMaster] isBlock] ? $name : [continue]}
  }]
  if {[llength $macros] == 0} {
    error "no macro is a clock sink"
  }
  set worst {-1 "" ""}
  set problems {}
  set buffers [dict create]
  set input_nets [dict create]
  set longest 0
  foreach macro $macros {
    set registers [registers_of [get_fanin -to [pins_of [list $macro] input] -startpoints_only -flat]]
    if {[llength $registers] == 0} {
      lappend problems "[plain $macro] has no input register"
      continue
    }
    lassign [widest [list $macro] $registers] difference late_name early_name
    if {$difference > 40} {
      lappend problems [format "%s %.1f ps" [plain $macro] $difference]
    }
    if {$difference > [lindex $worst 0]} {
      set worst [list $difference $macro [expr {$late_name eq $macro ? $early_name : $late_name}]]
    }

    foreach pin [pins_of [list $macro] input] {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || [dict exists $input_nets [$net getName]]} {
        continue
      }
      dict set input_nets [$net getName] 1
      set chain [buffers_before $net]
      set longest [expr {max($longest, [llength $chain])}]
      foreach buffer $chain {
        dict set buffers [$buffer getName] 1
      }
    }
  }
  lassign $worst difference macro register
  report [expr {[llength $problems] == 0}] macros [format \
    "%d macros, worst %s %.1f ps from its input register %s (limit 40)%s" \
    [llength $macros] [plain $macro] $difference [plain $register] \
    [expr {[llength $problems] ? ", [join $problems {, }]" : ""}]]

  # repair_timing names every hold buffer that it inserts holdN.
  set hold_buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
      incr hold_buffers
    }
  }
  set on_macros [llength [lmap name [dict keys $buffers] {expr {[regexp {(^|/)hold[0-9]+$} $name] ? $name : [continue]}}]]
  puts [format "hold buffers: %d buffers on the %d macro input nets (%d of them hold buffers, at most %d on one net), %d hold buffers in the design" \
    [dict size $buffers] [dict size $input_nets] $on_macros $longest $hold_buffers]
} message]} {
  report 0 macros "could not run: $message"
}

if {$failures > 0} {
  puts "FAIL"
  exit 1
}
puts "PASS"
