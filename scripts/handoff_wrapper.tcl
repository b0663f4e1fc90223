# Read-back of the abstract and the Liberty view of one corner under a wrapper top

set root [file normalize [file join [file dirname [info script]] ..]]
set directory $::env(HANDOFF_DIR)
set tag $::env(READBACK_CORNER)
set library $directory/purslane_lane_$tag.lib
set tolerance 5.0
if {[info exists ::env(READBACK_TOLERANCE)] && $::env(READBACK_TOLERANCE) ne ""} {
  set tolerance $::env(READBACK_TOLERANCE)
}
set failures 0

proc report {passed item text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $text"
  if {!$passed} {
    incr ::failures
  }
}

# views and the wrapper
read_lef $::env(READBACK_TECH_LEF)
read_lef $directory/purslane_lane.lef
set libraries [open $directory/purslane_lane_$tag.libs r]
foreach file [split [string trim [read $libraries]] \n] {
  read_liberty $file
}
close $libraries
read_liberty $library
set wrapper $root/tests/cases/handoff/purslane_lane_wrapper.v
if {[info exists ::env(READBACK_WRAPPER)] && $::env(READBACK_WRAPPER) ne ""} {
  set wrapper $::env(READBACK_WRAPPER)
}
read_verilog $wrapper
link_design purslane_lane_wrapper

# pins of the three views
set master [[ord::get_db] findMaster purslane_lane]
set abstract_pins {}
set supply_pins {}
foreach terminal [$master getMTerms] {
  if {[$terminal getSigType] in {POWER GROUND}} {
    lappend supply_pins [$terminal getName]
  } else {
    lappend abstract_pins [$terminal getName]
  }
}
set timing_pins {}
foreach port [get_lib_pins purslane_lane_$tag/purslane_lane/*] {
  if {![$port is_bus]} {
    lappend timing_pins [get_name $port]
  }
}
set wrapper_ports [lmap port [get_ports *] {get_full_name $port}]

set timing_supplies [lmap name $timing_pins {expr {$name in $supply_pins ? $name : [continue]}}]
set timing_signals [lmap name $timing_pins {expr {$name in $supply_pins ? [continue] : $name}}]
report [expr {[lsort $abstract_pins] eq [lsort $timing_signals]}] "pins" \
  "[llength $abstract_pins] signal pins in the LEF, [llength $timing_signals] in the Liberty"
report [expr {[llength $timing_supplies] == 0}] "supplies" \
  "[join [lsort $supply_pins] {, }] in the LEF, [expr {[llength $timing_supplies] ? "signal pins [join $timing_supplies {, }]" : "none a signal pin"}] in the Liberty"
report [expr {[lsort $wrapper_ports] eq [lsort $abstract_pins]}] "wrapper" \
  "[llength $wrapper_ports] wrapper ports, instance [get_full_name [get_cells lane]] of [get_name [get_lib_cells -of_objects [get_cells lane]]] linked"

# Clocks, port delays, drivers, loads and the global derates of the hand-off
# SDC, as a chip-level SDC would set them. Lines that name the block's inner
# pins, cells or clocks do not apply to its view.
set sdc [open $directory/purslane_lane_func_$tag.sdc r]
set applied 0
while {[gets $sdc line] >= 0} {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_input_delay|set_output_delay|set_load|set_driving_cell|set_case_analysis|set_timing_derate|set_units) } $line]
      && ![regexp {get_pins|get_cells|get_lib_cells|clk_half|clk_qtr} $line]} {
    eval $line
    incr applied
  }
}
close $sdc
puts "applied $applied lines of purslane_lane_func_$tag.sdc"

# port budgets against the flat block
set flat [dict create]
set table [open $directory/reports/purslane_lane_func_$tag.ports.tsv r]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line \t] port setup hold
  dict set flat $port [list $setup $hold]
}
close $table

proc worst {values} {
  set numbers [lmap value $values {expr {$value eq "INF" ? [continue] : $value}}]
  if {[llength $numbers] == 0} {
    return INF
  }
  return [tcl::mathfunc::min {*}$numbers]
}

puts [format "%-16s %10s %10s %10s %10s" group "flat setup" "view setup" "flat hold" "view hold"]
foreach group {adc_data* tx_data* tx_valid burst_* ring_in_* dac_* dec_* ring_out_*} {
  set ports [lmap port [get_ports $group] {get_full_name $port}]
  set flat_setup [worst [lmap port $ports {lindex [dict get $flat $port] 0}]]
  set flat_hold [worst [lmap port $ports {lindex [dict get $flat $port] 1}]]
  set view_setup [worst [lmap port $ports {get_property [get_ports $port] slack_max}]]
  set view_hold [worst [lmap port $ports {get_property [get_ports $port] slack_min}]]
  puts [format "%-16s %10.1f %10.1f %10.1f %10.1f" $group $flat_setup $view_setup $flat_hold $view_hold]
  foreach side {setup hold} {
    set first [set flat_$side]
    set second [set view_$side]
    if {$first eq "INF" || $second eq "INF" || abs($first - $second) > $tolerance} {
      report 0 "$group $side" "view [format %.1f $second] ps, flat [format %.1f $first] ps, more than $tolerance ps apart"
    }
  }
}

if {$failures > 0} {
  puts "wrapper purslane_lane_$tag: $failures failed"
  exit 1
}
puts "wrapper purslane_lane_$tag: all passed"
