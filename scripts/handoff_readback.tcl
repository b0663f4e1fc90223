# Read-back of the hand-off netlist, SPEF and SDC of one mode at one corner

set directory $::env(HANDOFF_DIR)
set mode $::env(READBACK_MODE)
set tag $::env(READBACK_CORNER)
set stem purslane_lane_${mode}_$tag
set sdc $directory/$stem.sdc
if {[info exists ::env(READBACK_SDC)] && $::env(READBACK_SDC) ne ""} {
  set sdc $::env(READBACK_SDC)
}
set tolerance 0.1
set failures 0

proc report {passed item text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $text"
  if {!$passed} {
    incr ::failures
  }
}

# hand-off files alone; mode scan reads the library list with the copies
# whose clock gate arc holds with scan_en at 1
source [file join [file dirname [info script]] handoff_libraries.tcl]
set list purslane_lane_$tag.libs
if {$mode eq "scan"} {
  set list purslane_lane_scan_$tag.libs
}
if {[catch {handoff_libraries $directory $list} files]} {
  report 0 libraries $files
  puts "readback $stem: $failures failed"
  exit 1
}
foreach file $files {
  read_liberty $file
}
read_verilog $directory/6_final.v
link_design purslane_lane
read_spef $directory/6_final.spef
read_sdc $sdc

# worst slack against the signed session
set signed [dict create]
set table [open $directory/reports/$stem.ports.tsv r]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line \t] port setup hold
  dict set signed $port [list $setup $hold]
}
close $table

proc differs {first second} {
  if {$first eq "INF" || $second eq "INF"} {
    return [expr {$first ne $second}]
  }
  return [expr {abs($first - $second) > $::tolerance}]
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
lassign [dict get $signed (worst)] signed_setup signed_hold
report [expr {![differs $setup $signed_setup]}] "setup $mode [string toupper $tag]" \
  "[format %.3f $setup] ps, signed session [format %.3f $signed_setup] ps"
report [expr {![differs $hold $signed_hold]}] "hold $mode [string toupper $tag]" \
  "[format %.3f $hold] ps, signed session [format %.3f $signed_hold] ps"

# sign-off figures, where the caller gives them
foreach {side value} [list setup $setup hold $hold] {
  set name READBACK_SIGNOFF_[string toupper $side]
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    report [expr {abs($value - $::env($name)) <= 0.5}] "$side $mode [string toupper $tag] sign-off" \
      "[format %.3f $value] ps, sign-off [format %.3f $::env($name)] ps"
  }
}

# every port
set worst {0 ""}
set mismatches 0
foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]] {
  if {![dict exists $signed $port]} {
    report 0 "port $port" "not in the signed session"
    continue
  }
  set pin [get_ports $port]
  lassign [dict get $signed $port] signed_setup signed_hold
  foreach value [list [get_property $pin slack_max] [get_property $pin slack_min]] \
          reference [list $signed_setup $signed_hold] side {setup hold} {
    if {[differs $value $reference]} {
      incr mismatches
      if {$mismatches <= 10} {
        puts "  $port $side [format %.3f $value] ps, signed session $reference ps"
      }
      if {$value ne "INF" && $reference ne "INF" && abs($value - $reference) > [lindex $worst 0]} {
        set worst [list [expr {abs($value - $reference)}] "$port $side"]
      }
    }
  }
}
report [expr {$mismatches == 0}] "ports $mode [string toupper $tag]" \
  "[expr {[dict size $signed] - 1}] ports, $mismatches slacks off by more than $tolerance ps[expr {$mismatches ? ", worst [format %.1f [lindex $worst 0]] ps at [lindex $worst 1]" : ""}]"

# Flat port slack under the chip's conditions that the Liberty views are
# read back with: the neighbours' edge at the balance target, and a slower
# driver on the clock pin.
proc write_ports {path} {
  set output [open $path w]
  puts $output "port\tsetup_ps\thold_ps"
  puts $output "(worst)\t[sta::time_sta_ui [sta::worst_slack_cmd max]]\t[sta::time_sta_ui [sta::worst_slack_cmd min]]"
  foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]] {
    set pin [get_ports $port]
    puts $output [join [list $port [get_property $pin slack_max] [get_property $pin slack_min]] \t]
  }
  close $output
}

if {[info exists ::env(READBACK_DRIVER_TSV)] && $::env(READBACK_DRIVER_TSV) ne ""} {
  set driver $::env(READBACK_DRIVER)
  set_driving_cell -lib_cell $driver -pin Y [get_ports clk_lane]
  write_ports $::env(READBACK_DRIVER_TSV)
  puts "readback $stem: flat port slack with $driver on clk_lane written to [file tail $::env(READBACK_DRIVER_TSV)]"
  # The SDC's own drivers again
  set stream [open $sdc r]
  foreach line [split [read $stream] \n] {
    if {[string match "set_driving_cell *" $line]} {
      eval $line
    }
  }
  close $stream
}
if {[info exists ::env(READBACK_TARGET_TSV)] && $::env(READBACK_TARGET_TSV) ne ""} {
  read_sdc $directory/reports/$stem.target.sdc
  write_ports $::env(READBACK_TARGET_TSV)
  puts "readback $stem: flat port slack at the balance target written to [file tail $::env(READBACK_TARGET_TSV)]"
}

if {$failures > 0} {
  puts "readback $stem: $failures failed"
  exit 1
}
puts "readback $stem: all passed"
