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
set list $directory/purslane_lane_$tag.libs
if {$mode eq "scan"} {
  set list $directory/purslane_lane_scan_$tag.libs
}
# Entries of the list are relative to the hand-off folder, or lie in the kit.
set libraries [open $list r]
foreach library [split [string trim [read $libraries]] \n] {
  read_liberty [file join $directory $library]
}
close $libraries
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

if {$failures > 0} {
  puts "readback $stem: $failures failed"
  exit 1
}
puts "readback $stem: all passed"
