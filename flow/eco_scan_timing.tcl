# Scan hold at FF for an ECO's log, report only
#
# The ECO sessions time mode func only, so this session times mode scan at
# FF on one of an ECO's databases (ECO_TIMING_ODB), as sign-off does. Nets
# whose pins and wires are those of the start database (ECO_TIMING_START_ODB)
# keep its extraction (ECO_TIMING_START_SPEF), and the others are estimated
# from the placement, and they are listed in the reports folder. Every line
# it prints begins "eco scan timing:" and the run's ECO_TIMING_LABEL, and a
# file it cannot read or a missing hold path ends it with a FAIL line.
set label eco
if {[info exists ::env(ECO_TIMING_LABEL)]} {
  set label $::env(ECO_TIMING_LABEL)
} elseif {[info exists ::env(ECO_TIMING_ODB)]} {
  set label [file rootname [file tail $::env(ECO_TIMING_ODB)]]
}

proc eco_timing_fail {message} {
  puts "eco scan timing: $::label, FAIL: $message"
  exit 1
}

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

proc eco_timing_read {what script} {
  if {[catch {uplevel 1 $script} message]} {
    eco_timing_fail "cannot read $what: [lindex [split $message \n] 0]"
  }
}

# inputs
foreach name {SCRIPTS_DIR PLATFORM_DIR OBJECTS_DIR REPORTS_DIR FAST_LIB_FILES} {
  if {![info exists ::env($name)]} {
    eco_timing_fail "$name is not set, as ORFS sets it"
  }
}
foreach name {ECO_TIMING_ODB ECO_TIMING_START_ODB ECO_TIMING_START_SPEF PURSLANE_SCAN_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    eco_timing_fail "cannot read $name ([expr {[info exists ::env($name)] ? $::env($name) : "not set"}])"
  }
}
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL

# libraries
# Sign-off times each corner in a session of its own. The scan SDC refers
# the tester ports to the register nearest the mean clock arrival of the
# corners in the session, so a session with both corners would take
# another register. read_scan_libraries reads every corner in CORNERS,
# which is therefore cut to the fast one here.
source [file join [file dirname [file normalize [info script]]] scan_libraries.tcl]
file mkdir $::env(OBJECTS_DIR)
set ::env(CORNERS) fast
eco_timing_read "the fast corner's libraries" { read_scan_libraries }

eco_timing_read $::env(ECO_TIMING_ODB) { log_cmd read_db $::env(ECO_TIMING_ODB) }
set block [ord::get_db_block]

# nets as in the start
proc net_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins [[$pin getInst] getName]/[[$pin getMTerm] getName]
  }
  foreach pin [$net getBTerms] {
    lappend pins [$pin getName]
  }
  return [lsort $pins]
}

proc net_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set words {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend words [$wire getOpcode $index] [$wire getData $index]
  }
  return $words
}

set matched 0
set changed {}
set listed {}
if {[file normalize $::env(ECO_TIMING_ODB)] eq [file normalize $::env(ECO_TIMING_START_ODB)]} {
  foreach net [$block getNets] {
    incr matched [expr {![$net isSpecial]}]
  }
} else {
  set start_db [odb::dbDatabase_create]
  eco_timing_read $::env(ECO_TIMING_START_ODB) { odb::read_db $start_db $::env(ECO_TIMING_START_ODB) }
  set start_block [[$start_db getChip] getBlock]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set start_net [$start_block findNet [$net getName]]
    if {$start_net eq "NULL"} {
      set how new
    } elseif {[net_pins $net] ne [net_pins $start_net]} {
      set how pins
    } elseif {[net_wire $net] ne [net_wire $start_net]} {
      set how wires
    } else {
      incr matched
      continue
    }
    lappend changed [$net getName]
    lappend listed "[$net getName] $how [string tolower [$net getSigType]]"
  }
  odb::dbDatabase_destroy $start_db
}
set nets_file $::env(REPORTS_DIR)/eco_scan_timing_$label.txt
file mkdir $::env(REPORTS_DIR)
set stream [open $nets_file w]
puts $stream "# Nets of $::env(ECO_TIMING_ODB) not as in $::env(ECO_TIMING_START_ODB), written by flow/eco_scan_timing.tcl"
foreach line $listed {
  puts $stream $line
}
close $stream

# parasitics
# The start's extraction is read for every net, and each net that does not
# match is then estimated from its placement, which replaces what the SPEF
# gave it. est::estimate_parasitic_net crashes in a session that has not
# estimated anything yet, so the whole block is estimated once first.
source $::env(PLATFORM_DIR)/setRC.tcl
log_cmd estimate_parasitics -placement

# The SPEF names the pins and nets that the ECO removed, which read_spef
# warns of a thousand times. Those nets are counted above instead.
suppress_message STA 1648
suppress_message STA 1650
suppress_message STA 1651
eco_timing_read $::env(ECO_TIMING_START_SPEF) { log_cmd read_spef -corner fast $::env(ECO_TIMING_START_SPEF) }
unsuppress_message STA 1648
unsuppress_message STA 1650
unsuppress_message STA 1651
est::set_parasitics_src placement
set clock_nets 0
foreach name $changed {
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    eco_timing_fail "net $name is not in the timing network"
  }
  est::estimate_parasitic_net $net
  incr clock_nets [expr {[[$block findNet $name] getSigType] eq "CLOCK"}]
}
puts "eco scan timing: $label, $matched nets from [file tail $::env(ECO_TIMING_START_SPEF)],\
  [llength $changed] estimated from placement ($clock_nets of them clock nets, listed in [file tail $nets_file])"

# constraints
# The SDC measures the clock arrivals as it is read, so the parasitics go in
# first. Clocks, checks and analysis then follow sign-off.
set ::clock_tree_built 1
eco_timing_read $::env(PURSLANE_SCAN_SDC) { source $::env(PURSLANE_SCAN_SDC) }
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The tester ports launch and sample at the clock arrival of one register,
# the one nearest the mean, so a small shift of the mean can move every
# port path by the spread between two registers.
foreach {key reference} [array get ::clock_arrival::chosen] {
  set clock [lindex [split $key ,] 0]
  puts "eco scan timing: $label, tester ports referred to [get_full_name $reference],\
    mean $clock arrival [format %.2f [mean_clock_arrival $clock]] ps"
}

# worst hold path
set end [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0]
if {$end eq ""} {
  eco_timing_fail "no hold path in mode scan"
}
set path [$end path]
set start [$path start_path]
set pins [$path pins]

# A register's path runs back through its clock pin to clk_lane. A port's
# path starts at the clock arrival of the register that the SDC's helper
# referred the tester ports to, plus the input delay.
if {[[$start pin] is_top_level_port]} {
  set reference [lindex [array get ::clock_arrival::chosen] 1]
  if {$reference eq ""} {
    eco_timing_fail "the scan SDC referred the tester ports to no register"
  }
  set launch_pin $reference
} else {
  set launch_pin [lindex $pins [expr {[lsearch -exact $pins [$start pin]] + 1}]]
}
set launch_path [sta::vertex_worst_arrival_path [lindex [$launch_pin vertices] 0] min]
set capture_path [$end target_clk_path]

puts "eco scan timing: $label, hold [ps [$end slack]] ps at FF, endpoint [get_full_name [$end pin]]"
puts "eco scan timing: $label, startpoint [get_full_name [$start pin]], data arrival [ps [$end data_arrival_time]] ps,\
  launch clock [ps [$launch_path arrival]] ps at [get_full_name $launch_pin], capture clock [ps [$end target_clk_delay]] ps"

# path nets against the start
set path_nets {}
foreach pin [concat $pins [$launch_path pins] [$capture_path pins]] {
  if {[$pin is_top_level_port]} {
    set net [[$block findBTerm [get_full_name $pin]] getNet]
  } else {
    set net [[sta::sta_to_db_pin $pin] getNet]
  }
  lappend path_nets [$net getName]
}
set path_changed {}
foreach name [lsort -unique $path_nets] {
  if {$name in $changed} {
    lappend path_changed $name
  }
}
puts "eco scan timing: $label, path nets not as in the start: [expr {[llength $path_changed] ? [join $path_changed {, }] : "none"}]"

report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 2
