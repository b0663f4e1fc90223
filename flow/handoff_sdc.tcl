# Hand-off SDC and timing reports of one mode at one corner

source $::env(SCRIPTS_DIR)/util.tcl

# Mode scan reads the sequential libraries whose clock gate arc holds with
# scan_en at 1, as sign-off and the flow's scan sessions do; with the kit's
# files the registers behind the gates are left untimed in that mode. The
# libraries are read first, since ORFS's reader unsets the variable corner.
if {$::env(HANDOFF_MODE) eq "scan"} {
  source [file join [file dirname [file normalize [info script]]] scan_libraries.tcl]
  read_scan_libraries
} else {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}

set signed $::env(HANDOFF_SIGNED)
set mode $::env(HANDOFF_MODE)
set mode_sdc $::env(HANDOFF_MODE_SDC)
set corner $::env(HANDOFF_CORNER)
set directory $::env(HANDOFF_DIR)
set tag [dict get {slow ss fast ff} $corner]
set stem purslane_lane_${mode}_$tag
file mkdir $directory/reports

# signed session after the tree
read_db $signed/6_final.odb
read_spef $signed/6_final.spef
set ::clock_tree_built 1
read_sdc $mode_sdc
report_worst_slack -max
report_worst_slack -min

# Libraries of this corner, for a timer outside the flow. The kit's files
# are named below the kit root as $ASAP7_KIT/..., which the reader sets, and
# the copies of the sequential libraries for mode scan go into the folder's
# libraries/ and are named relative to the folder.
proc kit_entry {file} {
  set kit [file normalize $::env(PLATFORM_DIR)]/
  set file [file normalize $file]
  if {[string first $kit $file] != 0} {
    error "handoff_sdc: $file is not below the kit root $kit"
  }
  return "\$ASAP7_KIT/[string range $file [string length $kit] end]"
}

set libraries [open $directory/purslane_lane_$tag.libs w]
puts $libraries [join [lmap file $::env([string toupper $corner]_LIB_FILES) {kit_entry $file}] \n]
close $libraries
if {$mode eq "scan"} {
  file mkdir $directory/libraries
  set libraries [open $directory/purslane_lane_scan_$tag.libs w]
  set copies 0
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    set copy $::env(OBJECTS_DIR)/scan_[file tail $file]
    if {[file exists $copy]} {
      file copy -force $copy $directory/libraries/[file tail $copy]
      puts $libraries libraries/[file tail $copy]
      incr copies
    } else {
      puts $libraries [kit_entry $file]
    }
  }
  close $libraries
  if {$copies == 0} {
    error "handoff_sdc: no scan copy of a sequential library in $::env(OBJECTS_DIR)"
  }
}

# The clock arrival at a reference pin, as the timer takes it for a port
# delay: the late one for a -max delay and the early one for a -min delay,
# whether the port is an input or an output. A register clock pin is reached
# by one clock, rising.
proc reference_arrival {name clock side} {
  set pin [get_pins $name]
  set vertex [lindex [$pin vertices] 0]
  set arrivals {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> found] && $found eq $clock} {
      lappend arrivals [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {[llength $arrivals] == 0} {
    error "handoff_sdc: no propagated $clock arrival at $name"
  }
  return [tcl::mathfunc::$side {*}$arrivals]
}

# constraints as the session holds them
set written $directory/reports/$stem.written.sdc
write_sdc -digits 4 $written

# Each port delay with a reference pin is written again counted from the
# clock edge at the port: an input delay gains the reference register's
# clock arrival and an output delay loses it.
set input [open $written r]
set body {}
set header 1
set references [dict create]
set targeted {}
set derates [dict create]
while {[gets $input line] >= 0} {
  if {$header} {
    if {[string match "current_design*" $line]} {
      set header 0
      lappend body $line
    }
    continue
  }
  if {[regexp {^(set_(input|output)_delay) (\S+) (-clock \[get_clocks \{(\S+)\}\]) -(min|max) (.*)-reference_pin \[get_pins \{(.+?)\}\] (\[get_ports .*)$} \
        $line -> command direction value clock_words clock side rest reference ports]} {
    set arrival [reference_arrival $reference $clock $side]
    lappend targeted [list $command $direction $value $clock_words $clock $side $rest $ports]
    set value [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
    dict set references "$clock $direction -$side" [list $reference [format %.4f $arrival]]
    set line "$command [format %.4f $value] $clock_words -$side $rest$ports"
  } elseif {[string match "*-reference_pin*" $line]} {
    error "handoff_sdc: unread reference pin in: $line"
  } elseif {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> side factor]} {
    dict set derates $side $factor
  }
  lappend body $line
}
close $input

# Balance target of each clock: the middle of the reference registers'
# earliest early and latest late arrival. The chip tree is balanced to it,
# and the read-back at the chip's edge derates it as the SDC derates the
# block.
set targets [dict create]
set early [dict create]
set late [dict create]
dict for {key value} $references {
  lassign $key clock direction side
  set arrival [lindex $value 1]
  if {$side eq "-min"} {
    dict set early $clock [expr {[dict exists $early $clock] ? min([dict get $early $clock], $arrival) : $arrival}]
  } else {
    dict set late $clock [expr {[dict exists $late $clock] ? max([dict get $late $clock], $arrival) : $arrival}]
  }
}
foreach clock [lsort [dict keys $late]] {
  if {![dict exists $early $clock]} {
    error "handoff_sdc: $clock has a late reference arrival and no early one"
  }
  dict set targets $clock [expr {([dict get $early $clock] + [dict get $late $clock]) / 2.0}]
}

set output [open $directory/$stem.sdc w]
puts $output "# Generated by flow/handoff_sdc.tcl (make handoff) from [file tail $mode_sdc] on the signed database at [string toupper $tag]; do not edit."
puts $output "# Propagated clocks with zero source latency at the clock pins. Port delays count from the clock edge at the"
puts $output "# clock pin, and each includes the arrival at the reference register that the mode's budgets count from."
dict for {clock target} $targets {
  puts $output "# Balance the chip tree so that the neighbours see $clock [format %.1f $target] ps after the $clock pin\
(reference register [format %.1f [dict get $early $clock]] ps early, [format %.1f [dict get $late $clock]] ps late)."
}
puts $output "set_units -time ps -capacitance fF"
puts $output [join $body \n]
close $output

# The same port delays counted from the balance target, with the derates
# that the SDC gives the block, for the read-back at the chip's edge. They
# are written without -add_delay, so that each replaces its line of the SDC.
if {[dict size $targeted] > 0 && [dict size $derates] != 2} {
  error "handoff_sdc: [file tail $written] has no global early and late derate"
}
set output [open $directory/reports/$stem.target.sdc w]
puts $output "# Generated by flow/handoff_sdc.tcl (make handoff) from [file tail $mode_sdc] on the signed database at [string toupper $tag]; do not edit."
puts $output "# Port delays of $stem.sdc counted from the neighbours' clock edge at the balance target, derated."
puts $output "set_units -time ps -capacitance fF"
foreach entry $targeted {
  lassign $entry command direction value clock_words clock side rest ports
  set edge [expr {[dict get $targets $clock] * [dict get $derates [expr {$side eq "max" ? "late" : "early"}]]}]
  set value [expr {$direction eq "input" ? $value + $edge : $value - $edge}]
  puts $output "$command [format %.4f $value] $clock_words -$side [string map {"-add_delay " ""} $rest]$ports"
}
close $output

# reference arrivals used
set table [open $directory/reports/$stem.references.tsv w]
puts $table "clock\tdelay\treference\tarrival_ps"
dict for {key value} $references {
  lassign $key clock direction side
  puts $table [join [list $clock "$direction $side" {*}$value] \t]
}
close $table

# port slack, for the read-back
set table [open $directory/reports/$stem.ports.tsv w]
puts $table "port\tsetup_ps\thold_ps"
puts $table "(worst)\t[sta::time_sta_ui [sta::worst_slack_cmd max]]\t[sta::time_sta_ui [sta::worst_slack_cmd min]]"
foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]] {
  set pin [get_ports $port]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts $table [join [list $port $setup $hold] \t]
}
close $table

# timing report
proc heading {text} {
  sta::report_line "\n== $text"
}

proc timing_report {mode tag} {
  heading "slack summary, mode $mode at [string toupper $tag]"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  heading "worst setup path of each group"
  report_checks -path_delay max -group_path_count 1 -format end -digits 1
  report_checks -path_delay max -group_path_count 1 -fields {slew cap} -digits 1
  heading "worst hold path of each group"
  report_checks -path_delay min -group_path_count 1 -format end -digits 1
  report_checks -path_delay min -group_path_count 1 -fields {slew cap} -digits 1
  heading "port budgets"
  foreach group {adc_data* tx_* burst_* ring_id* ring_in_* scan_in* dac_* dec_* ring_out_* scan_out*} {
    set ports [get_ports -quiet $group]
    if {[llength $ports] == 0} {
      continue
    }
    set through [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      sta::report_line "\n-- $group, [expr {$side eq "max" ? "setup" : "hold"}]"
      report_checks $through $ports -path_delay $side -format full_clock_expanded -digits 1
    }
  }
}

tee -file $directory/reports/timing_${mode}_$tag.rpt -quiet [list timing_report $mode $tag]
