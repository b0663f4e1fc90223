# Read-back of the abstract and the Liberty views of one mode and corner under a wrapper top

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root scripts handoff_libraries.tcl]
set directory $::env(HANDOFF_DIR)
set tag $::env(READBACK_CORNER)
set mode func
if {[info exists ::env(READBACK_MODE)] && $::env(READBACK_MODE) ne ""} {
  set mode $::env(READBACK_MODE)
}
if {$mode ni {func scan}} {
  error "READBACK_MODE is $mode, not func or scan"
}
# The views of mode func are named without the mode.
set view [string map {_func_ _} purslane_lane_${mode}_$tag]
set stem purslane_lane_${mode}_$tag
set library $directory/$view.lib
set early $directory/${view}_early.lib
if {[info exists ::env(READBACK_LIBRARY)] && $::env(READBACK_LIBRARY) ne ""} {
  set library $::env(READBACK_LIBRARY)
}
# The early view holds the outputs' early arcs and is read for the early
# analysis; READBACK_EARLY=none reads the late view for both, as a view
# written by write_timing_model alone is read.
if {[info exists ::env(READBACK_EARLY)] && $::env(READBACK_EARLY) ne ""} {
  set early $::env(READBACK_EARLY)
}
# The view may read up to this much more pessimistic than the flat block
# before a group is listed; kinder fails.
set aim 10.0
# READBACK_CONDITION times the view and the flat block under a chip's
# condition other than the hand-off SDC's: target puts the neighbours' edge
# at the balance target, and driver puts READBACK_DRIVER on clk_lane. The
# views are bound for the BUFx4 of the SDC, so under another driver a kinder
# group is listed, not failed.
set condition ""
if {[info exists ::env(READBACK_CONDITION)]} {
  set condition $::env(READBACK_CONDITION)
}
if {$condition ni {"" target driver}} {
  error "READBACK_CONDITION is $condition, not target or driver"
}
set flat_table $directory/reports/$stem.ports.tsv
if {$condition ne ""} {
  set flat_table $::env(READBACK_FLAT)
}
# With READBACK_VIEW_TSV the view's slack of every port is written there,
# for flow/handoff_bound.py, and no group is judged.
set measure [expr {[info exists ::env(READBACK_VIEW_TSV)] && $::env(READBACK_VIEW_TSV) ne ""}]
set failures 0

proc report {passed item text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $text"
  if {!$passed} {
    incr ::failures
  }
}

# views and the wrapper; mode scan reads the list with the scan copies of
# the sequential libraries, as a chip session of that mode must
if {[catch {
  set files [handoff_libraries $directory $view.libs]
  if {![info exists ::env(ASAP7_KIT)] || $::env(ASAP7_KIT) eq ""} {
    error "ASAP7_KIT is not set, and the technology LEF is read from the kit"
  }
} message]} {
  report 0 libraries $message
  puts "wrapper $view: $failures failed"
  exit 1
}
read_lef [file join $::env(ASAP7_KIT) lef asap7_tech_1x_201209.lef]
read_lef $directory/purslane_lane.lef
foreach file $files {
  read_liberty $file
}
if {$early eq "none"} {
  read_liberty $library
} else {
  read_liberty -max $library
  read_liberty -min $early
}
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
foreach port [get_lib_pins $view/purslane_lane/*] {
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

# Clocks, port delays, drivers, loads and the global derates of the mode's
# hand-off SDC, as a chip-level SDC would set them. Lines that name the
# block's inner pins, cells or clocks do not apply to its view.
set sdc [open $directory/$stem.sdc r]
set applied 0
set constants [dict create]
set targets {}
while {[gets $sdc line] >= 0} {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_input_delay|set_output_delay|set_load|set_driving_cell|set_case_analysis|set_timing_derate|set_units) } $line]
      && ![regexp {get_pins|get_cells|get_lib_cells|clk_half|clk_qtr} $line]} {
    eval $line
    incr applied
    if {[regexp {^set_case_analysis (\S+) \[get_ports \{?([^\]\}]+)\}?\]} $line -> value names]} {
      foreach name $names {
        dict set constants $name $value
      }
    }
  } elseif {[string match "# Balance the chip tree*" $line]} {
    lappend targets [string range $line 2 end]
  }
}
close $sdc
puts "applied $applied lines of $stem.sdc"

# the chip's condition
if {$condition eq "target"} {
  read_sdc $directory/reports/$stem.target.sdc
  puts "port delays counted from the balance target of $stem.sdc, derated:"
  foreach line $targets {
    puts "  $line"
  }
} elseif {$condition eq "driver"} {
  set_driving_cell -lib_cell $::env(READBACK_DRIVER) -pin Y [get_ports clk_lane]
  puts "$::env(READBACK_DRIVER) drives clk_lane in place of the SDC's driver"
}

# chains whose scan ports the view may leave without an arc
set chain_domain [dict create]
if {[info exists ::env(READBACK_SCAN_TABLE)] && [file isfile $::env(READBACK_SCAN_TABLE)]} {
  set stream [open $::env(READBACK_SCAN_TABLE) r]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\d+)\s+(clk_\w+)\s+\d+\s+(as shifted in|inverted)\s*$} $line -> index domain]} {
      dict set chain_domain $index $domain
    }
  }
  close $stream
}

# port budgets against the flat block
set flat [dict create]
set table [open $flat_table r]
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

if {$measure} {
  set output [open $::env(READBACK_VIEW_TSV) w]
  puts $output "port\tsetup_ps\thold_ps"
  dict for {port values} $flat {
    if {$port eq "(worst)"} {
      continue
    }
    set pin [get_ports $port]
    puts $output [join [list $port [get_property $pin slack_max] [get_property $pin slack_min]] \t]
  }
  close $output
  puts "wrapper $view: slack of [expr {[dict size $flat] - 1}] ports written to [file tail $::env(READBACK_VIEW_TSV)]"
  exit [expr {$failures > 0}]
}

# Each group's worst slack, view against flat: the view may not be kinder
# than the flat block, and more than $aim ps of pessimism is listed.
set heading [dict get [list "" "hand-off SDC of mode $mode" target "neighbours' edge at the balance target" driver "clk_lane driven by"] $condition]
if {$condition eq "driver"} {
  append heading " $::env(READBACK_DRIVER)"
}
puts "port budgets of [file tail $library] and [file tail $early] under the wrapper against the flat block, $heading, ps (view minus flat)"
puts [format "%-12s %9s %9s %7s %9s %9s %7s" group "flat set" "view set" diff "flat hld" "view hld" diff]
foreach group {adc_data* tx_data* tx_valid burst_* ring_id* ring_in_* rst_* scan_en scan_in* dac_* dec_* ring_out_* scan_out*} {
  set ports [lmap port [get_ports -quiet $group] {get_full_name $port}]
  if {[llength $ports] == 0} {
    report 0 "$group" "no such port under the wrapper"
    continue
  }

  # A port that the SDC holds constant carries no timing in the view or the
  # flat block, so it has no row to compare.
  set held [lmap port $ports {expr {[dict exists $constants $port] ? $port : [continue]}}]
  if {[llength $held] == [llength $ports]} {
    puts "LIST $group: not timed, held at [join [lsort -unique [lmap port $held {dict get $constants $port}]] {, }] by set_case_analysis in mode $mode"
    puts [format "%-12s %s" $group "constant, not timed"]
    continue
  }

  set row [list $group]
  foreach side {setup hold} column {0 1} property {slack_max slack_min} {
    # write_timing_model writes no arc to or from registers of the generated
    # clocks clk_half and clk_qtr, so the scan ports of their chains have no
    # arc in the view of mode func. The scan chain table gives each chain's
    # domain: in mode func such ports are listed and left out of their
    # group, and any other port without an arc fails. In mode scan every
    # chain is clocked from clk_lane, and every port without an arc fails.
    set unbound [lmap port $ports {expr {[lindex [dict get $flat $port] $column] ne "INF"
      && [get_property [get_ports $port] $property] eq "INF" ? $port : [continue]}}]
    set divided {}
    foreach port $unbound {
      set domain ""
      if {[regexp {^scan_(?:in|out)\[(\d+)\]$} $port -> index] && [dict exists $chain_domain $index]} {
        set domain [dict get $chain_domain $index]
      }
      if {$mode eq "func" && $domain in {clk_half clk_qtr}} {
        lappend divided "$port ($domain)"
      } elseif {$domain ne ""} {
        report 0 "$group $side" "$port of a $domain chain has no arc in the view of mode $mode"
      } elseif {[string match scan_* $port]} {
        report 0 "$group $side" "$port has no arc in the view, and no scan chain table gives its domain"
      } else {
        report 0 "$group $side" "$port timed in the flat block, no arc in the view"
      }
    }
    if {[llength $divided] > 0} {
      puts "LIST $group $side: [join $divided {, }] timed in the flat block, no arc in the view for a chain of a divided clock"
    }
    set ports [lmap port $ports {expr {$port in $unbound ? [continue] : $port}}]
    set flat_worst [worst [lmap port $ports {lindex [dict get $flat $port] $column}]]
    set view_worst [worst [lmap port $ports {get_property [get_ports $port] $property}]]
    # A side that the flat block does not time can only be stricter in the
    # view; one that the view does not time fails.
    if {$flat_worst eq "INF" || $view_worst eq "INF"} {
      if {$view_worst eq "INF" && $flat_worst ne "INF"} {
        report 0 "$group $side" "view untimed, flat [format %.2f $flat_worst] ps"
      }
      lappend row {*}[lmap value [list $flat_worst $view_worst] {expr {$value eq "INF" ? $value : [format %.1f $value]}}] -
      continue
    }
    set difference [expr {$view_worst - $flat_worst}]
    lappend row [format %.1f $flat_worst] [format %.1f $view_worst] [format %+.1f $difference]
    if {$difference > 0.0 && $condition eq "driver"} {
      puts "LIST $group $side with $::env(READBACK_DRIVER) on clk_lane: view [format %.2f $view_worst] ps, flat [format %.2f $flat_worst] ps, [format %.2f $difference] ps kinder"
    } elseif {$difference > 0.0} {
      report 0 "$group $side" "view [format %.2f $view_worst] ps, flat [format %.2f $flat_worst] ps, [format %.2f $difference] ps kinder"
    } elseif {-$difference > $aim} {
      puts "LIST $group $side: view [format %.1f $view_worst] ps, flat [format %.1f $flat_worst] ps, [format %.1f [expr {-$difference}]] ps pessimistic (aim $aim)"
    }
  }
  puts [format "%-12s %9s %9s %7s %9s %9s %7s" {*}$row]
}

if {$failures > 0} {
  puts "wrapper $view: $failures failed"
  exit 1
}
puts "wrapper $view: all passed"
