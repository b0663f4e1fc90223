# Scan-mode hold chains for the closing ECO
#
# The ECO session times mode func only, so this session times mode scan on
# the routed database and its extracted parasitics, and sizes a chain of
# delay cells in front of every endpoint that misses hold at either corner.
# The chains are tried here and written out as a list, which eco.tcl inserts
# again on its own database. Nothing here is saved.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL

# libraries
# Copies of the sequential libraries whose clock gate arc has no when
# condition, as in every session that times mode scan.
source [file join [file dirname [file normalize [info script]]] scan_libraries.tcl]
read_scan_libraries

log_cmd read_db $::env(ECO_BASE)/6_final.odb

set ::clock_tree_built 1
source $::env(PURSLANE_SCAN_SDC)
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(ECO_BASE)/6_final.spef
}
# Nets that a chain changes are estimated from their placement, as in eco.tcl.
est::set_parasitics_src placement

set margin [expr {$::env(ECO_SCAN_HOLD_MARGIN) * 1e-12}]
set delay_cells $::env(ECO_DELAY_CELLS)
set longest 4

proc worst_hold {pin} {
  set worst 1.0
  foreach corner $::env(CORNERS) {
    set path [lindex [sta::find_timing_paths -path_delay min -to $pin \
      -scenes [sta::find_scenes $corner] -group_path_count 1] 0]
    if {$path ne "" && [$path slack] < $worst} {
      set worst [$path slack]
    }
  }
  return $worst
}

proc missing_ends {margin} {
  set ends {}
  foreach corner $::env(CORNERS) {
    foreach path [sta::find_timing_paths -path_delay min -scenes [sta::find_scenes $corner] \
                    -group_path_count 1000 -endpoint_path_count 1 -slack_max [sta::time_sta_ui $margin]] {
      set pin [$path pin]
      if {[$pin is_top_level_port]} {
        # An output within the margin but above zero is left as it is.
        if {[$path slack] < 0} {
          error "eco_scan.tcl: output [get_full_name $pin] misses hold in mode scan, which a chain cannot mend"
        }
        continue
      }
      if {$pin ni $ends} {
        lappend ends $pin
      }
    }
  }
  return $ends
}

# Each chain goes in at its endpoint's pin. The corner of the pin's
# instance served for a standard cell but put the chains of macro data
# inputs by the macro's origin, about 35 um from the pin, where the smallest
# delay cell drove the wire to the pin at 0.327 ns of slew at SS against
# 0.32 ns (run route-taps16-release, first ECO).
proc pin_location {pin} {
  set box [$pin getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# chains
# Each stage starts as the smallest delay cell and grows until the endpoint
# meets the margin, because many of these endpoints are D pins that mode
# func times for setup. A chain shortens the net that it leaves, so the
# other loads of that net can lose hold in turn, and the search runs again
# until no endpoint is left under the margin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set ends [missing_ends $margin]
  puts [format "eco_scan: round %d, %d endpoints under %.1f ps of hold in mode scan" $round [llength $ends] \
    [sta::time_sta_ui $margin]]
  if {[llength $ends] == 0} {
    break
  }
  foreach pin $ends {
    set name [get_full_name $pin]
    set before [worst_hold $pin]
    set location [pin_location [sta::sta_to_db_pin $pin]]
    set stages {}
    while {[worst_hold $pin] < $margin && [llength $stages] < $longest} {
      set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [list $pin] \
        -location $location -buffer_name eco_scan_trial_ -net_name eco_scan_trial_]
      set cell [lindex $delay_cells 0]
      foreach larger [lrange $delay_cells 1 end] {
        if {[worst_hold $pin] >= $margin} {
          break
        }
        replace_cell $buffer $larger
        set cell $larger
      }
      lappend stages $cell
    }
    set after [worst_hold $pin]
    puts [format "eco_scan: %s %.1f ps, then %.1f ps with %s" $name [sta::time_sta_ui $before] \
      [sta::time_sta_ui $after] [join $stages ", "]]
    if {$after < 0} {
      error "eco_scan.tcl: $name still misses hold by [sta::time_sta_ui [expr {-$after}]] ps"
    }
    if {[llength [get_pins $name]] != 1} {
      error "eco_scan.tcl: $name does not name exactly one pin"
    }
    if {[llength $stages] > 0} {
      dict lappend chains $name {*}$stages
    }
  }
}
if {[llength [missing_ends 0.0]] > 0} {
  error "eco_scan.tcl: endpoints still miss hold in mode scan after $round rounds"
}

report_checks -path_delay min -format end -group_path_count 5
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

set out [open $::env(ECO_SCAN_CHAINS) w]
puts $out "# Delay chains for mode scan, written by flow/eco_scan.tcl"
puts $out [list set eco_scan_chains $chains]
close $out
