# Constraint checks on the placed design, run after global placement
set failures {}

# unconstrained endpoints and clocking
with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
if {[string trim $report] ne ""} {
  lappend failures "check_setup:\n$report"
}

# exceptions that match no path
# The SDC as ORFS wrote it is read back, and each exception line is replayed
# against the timer with its -from, -through and -to lists.
namespace eval ::exception_check {
  variable misses {}

  proc replay {command args} {
    variable misses
    set selection {}
    set hold 0
    while {[llength $args] > 0} {
      set args [lassign $args word]
      switch -- $word {
        -from - -to - -through {
          set args [lassign $args objects]
          lappend selection $word $objects
        }
        -hold { set hold 1 }
      }
    }
    if {$command eq "set_false_path" && !$hold} {
      # A full false path leaves no timed path, so its ends must at least be
      # joined by logic.
      set starts [expr {[dict exists $selection -to] \
        ? [all_fanin -to [dict get $selection -to] -startpoints_only] : {}}]
      if {[llength $starts] == 0} {
        lappend misses "$command $selection"
      }
      return
    }
    set delay [expr {$hold && $command ne "set_false_path" ? "min" : "max"}]
    if {[llength [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1]] == 0} {
      lappend misses "$command $selection"
    }
  }
  foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
    proc $command {args} "replay $command {*}\$args"
  }
}
set written [file join $::env(OBJECTS_DIR) check_constraints.sdc]
write_sdc -no_timestamp $written
set file [open $written]
set command ""
while {[gets $file line] >= 0} {
  append command $line "\n"
  if {![info complete $command] || [string index $line end] eq "\\"} continue
  if {[regexp {^set_(false_path|multicycle_path|max_delay|min_delay)\M} $command]} {
    namespace eval ::exception_check $command
  }
  set command ""
}
close $file
foreach miss $::exception_check::misses {
  lappend failures "exception matches no path: $miss"
}
namespace delete ::exception_check

# ring crossings
# Every path between clk_ring and the lane clocks must end under a
# set_max_delay, in both directions.
set lane_clocks [get_clocks {clk_lane clk_half clk_qtr}]
set ring_clock [get_clocks clk_ring]
foreach {from to} [list $ring_clock $lane_clocks $lane_clocks $ring_clock] {
  foreach path [find_timing_paths -from $from -to $to -group_path_count 100000 -endpoint_path_count 1] {
    if {![$path is_path_delay]} {
      lappend failures "crossing without a bound: [get_full_name [$path pin]]"
    }
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "check_constraints: $failure"
  }
  error "check_constraints: [llength $failures] constraint problems"
}
puts "check_constraints: constraints clean"
