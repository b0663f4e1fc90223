# Paths among clk_lane, clk_half and clk_qtr at one corner, written as a reStructuredText report

set root [file normalize [file join [file dirname [info script]] ..]]
set failures {}
set clocks {clk_lane clk_half clk_qtr}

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
    lappend ::failures "$item: $text"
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

proc by_clock {names} {
  set groups [dict create]
  foreach name $names {
    dict lappend groups [dict get $::domain_of $name] $name
  }
  return $groups
}

# One side of an exception: the clocks and registers that it names, and
# whether it names ports or other objects. An absent side matches anything.
proc side {values} {
  set found [dict create given [expr {[llength $values] > 0}] clocks {} registers {} ports 0 other 0]
  foreach object [concat {*}$values] {
    if {![regexp {_p_([A-Za-z]+)$} $object -> type]} {
      foreach {type command} {Clock get_clocks Pin get_pins Instance get_cells Port get_ports} {
        set resolved [$command -quiet $object]
        if {[llength $resolved] > 0} {
          break
        }
      }
      if {[llength $resolved] == 0} {
        error "$object names no object"
      }
      set objects $resolved
    } else {
      set objects [list $object]
    }
    foreach object $objects {
      switch $type {
        Clock {
          dict lappend found clocks [get_name $object]
        }
        Port {
          dict incr found ports
        }
        Pin {
          if {[$object is_top_level_port]} {
            dict incr found ports
          } elseif {[dict exists $::domain_of [get_full_name [$object instance]]]} {
            dict lappend found registers [get_full_name [$object instance]]
          } else {
            dict incr found other
          }
        }
        Instance {
          if {[dict exists $::domain_of [get_full_name $object]]} {
            dict lappend found registers [get_full_name $object]
          } else {
            dict incr found other
          }
        }
        default {
          dict incr found other
        }
      }
    }
  }
  return $found
}

proc in_side {side name} {
  if {![dict get $side given] || [dict get $side other] > 0} {
    return 1
  }
  return [expr {$name in [dict get $side registers] || [dict get $::domain_of $name] in [dict get $side clocks]}]
}

# registers that a side names
proc side_registers {side} {
  set names [dict get $side registers]
  foreach clock [dict get $side clocks] {
    if {[dict exists $::sinks $clock]} {
      lappend names {*}[dict get $::sinks $clock]
    }
  }
  return [lmap name [lsort -unique $names] {expr {[dict get $::domain_of $name] in $::clocks ? $name : [continue]}}]
}

# Clocks whose registers start a path to a register of the clock, each with
# one such register. The connections are traced, not timed, so that paths
# that an exception has removed still count.
proc reaching {capture} {
  if {![dict exists $::reaching $capture]} {
    set found [dict create]
    foreach start [registers_of [get_fanin -to [pins_of [dict get $::sinks $capture] input] -startpoints_only -flat]] {
      set launch [dict get $::domain_of $start]
      if {![dict exists $found $launch]} {
        dict set found $launch $start
      }
    }
    dict set ::reaching $capture $found
  }
  return [dict get $::reaching $capture]
}

# Clock pairs among the three that an exception covers, each with one
# launching and one capturing register. A -through is not narrowed down, so
# such an exception is taken to cover everything that its ends allow.
proc covered {from to} {
  set pairs [dict create]
  if {[dict get $to given] && [dict get $to other] == 0 && [llength [dict get $to registers]] > 0} {
    dict for {capture names} [by_clock [side_registers $to]] {
      foreach start [registers_of [get_fanin -to [pins_of $names input] -startpoints_only -flat]] {
        set launch [dict get $::domain_of $start]
        if {$launch in $::clocks && [in_side $from $start] && ![dict exists $pairs "$launch $capture"]} {
          set ends [registers_of [get_fanout -from [pins_of [list $start] output] -endpoints_only -flat]]
          set end [lindex [lmap name $ends {expr {$name in $names ? $name : [continue]}}] 0]
          dict set pairs "$launch $capture" [list $start $end]
        }
      }
    }
  } elseif {[dict get $from given] && [dict get $from other] == 0 && [llength [dict get $from registers]] > 0} {
    dict for {launch names} [by_clock [side_registers $from]] {
      foreach name $names {
        foreach end [registers_of [get_fanout -from [pins_of [list $name] output] -endpoints_only -flat]] {
          set capture [dict get $::domain_of $end]
          if {$capture in $::clocks && [in_side $to $end] && ![dict exists $pairs "$launch $capture"]} {
            dict set pairs "$launch $capture" [list $name $end]
          }
        }
      }
    }
  } else {
    foreach launch $::clocks {
      foreach capture $::clocks {
        set open_from [expr {![dict get $from given] || [dict get $from other] > 0 || $launch in [dict get $from clocks]}]
        set open_to [expr {![dict get $to given] || [dict get $to other] > 0 || $capture in [dict get $to clocks]}]
        if {$open_from && $open_to && [dict exists [reaching $capture] $launch]} {
          dict set pairs "$launch $capture" [list [dict get [reaching $capture] $launch] ""]
        }
      }
    }
  }
  return $pairs
}

# Kind of a timed path by its ends: register paths, scan shift into SI,
# paths from input and to output ports, and paths bounded by set_max_delay.
proc kind_of {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  if {[$path_end is_path_delay]} {
    return [expr {[$start is_top_level_port] || [$end is_top_level_port] ? "pins" : "bounded"}]
  } elseif {[$start is_top_level_port]} {
    return input
  } elseif {[$end is_top_level_port]} {
    return output
  } elseif {[get_property $end lib_pin_name] eq "SI"} {
    return shift
  }
  return registers
}

# Capture edge of a path relative to its launching edge, in ps, as the timer
# reports it. A set_max_delay path has no capture edge.
proc edge_of {path_end} {
  sta::redirect_string_begin
  sta::report_path_end $path_end
  set text [sta::redirect_string_end]
  set found [regexp -all -inline -line {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock\s+(\S+)\s+\((?:rise|fall) edge\)} $text]
  if {[llength $found] == 6} {
    return [string map {+0 0} [format %+.0f [expr {[lindex $found 4] - [lindex $found 1]}]]]
  }
  if {[$path_end is_path_delay] && [llength $found] <= 3} {
    return bound
  }
  error "no launch and capture edge in the path to [get_full_name [get_property $path_end endpoint]]"
}

# Worst setup and hold of the paths that find_timing_paths finds with the
# given options, by kind, with endpoint counts, failing counts and the edges
# of the worst paths. A path end lasts only until the next search, so the
# worst path is read at once.
proc timing {options} {
  set kinds [dict create]
  foreach {check delay} {setup max hold min} {
    foreach path_end [find_timing_paths {*}$options -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
      set kind [kind_of $path_end]
      set slack [get_property $path_end slack]
      if {![string is double -strict $slack]} {
        error "unreadable $check slack $slack at [get_full_name [get_property $path_end endpoint]]"
      }
      set key "$kind $check"
      if {![dict exists $kinds $key]} {
        dict set kinds $key [dict create count 0 failing 0 worst $slack path $path_end endpoints {}]
      }
      dict with kinds $key {
        incr count
        lappend endpoints [get_full_name [get_property $path_end endpoint]]
        if {$slack < 0} {
          incr failing
        }
        if {$slack < $worst} {
          set worst $slack
          set path $path_end
        }
      }
    }
    dict for {key figures} $kinds {
      if {[lindex $key 1] eq $check} {
        set path_end [dict get $figures path]
        dict set kinds $key edge [edge_of $path_end]
        dict set kinds $key start [plain [get_full_name [get_property $path_end startpoint]]]
        dict unset kinds $key path
      }
    }
  }
  return $kinds
}

# table cells of one kind: endpoints, setup, hold and edges
proc cells {kinds kind} {
  set row {}
  foreach check {setup hold} {
    if {[dict exists $kinds "$kind $check"]} {
      set figures [dict get $kinds "$kind $check"]
      lappend row [format "%.1f (%d)" [dict get $figures worst] [dict get $figures failing]]
      lappend edges [dict get $figures edge]
      if {$check eq "setup"} {
        set count [dict get $figures count]
      }
    } else {
      lappend row -
      lappend edges -
    }
  }
  if {![info exists count]} {
    set count [llength [dict get $kinds "$kind hold" endpoints]]
  }
  return [concat [list $count] $row [list [join $edges " / "]]]
}

# reStructuredText simple table
proc table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule [string trimright [join [lmap width $widths cell $header {format %-${width}s $cell}] "  "]] $rule]
  foreach row $rows {
    lappend lines [string trimright [join [lmap width $widths cell $row {format %-${width}s $cell}] "  "]]
  }
  lappend lines $rule
  return [join $lines \n]
}

# A path inside the repository as the repository names it, so that the
# report reads the same on any machine.
proc relative {path} {
  # Not normalized, which would follow a link behind build/ out of the tree.
  if {[file pathtype $path] ne "absolute"} {
    set path [file join [pwd] $path]
  }
  set prefix $::root/
  if {[string first $prefix $path] == 0} {
    return [string range $path [string length $prefix] end]
  }
  return $path
}

proc read_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# inputs
if {[catch {
  set database [file normalize [setting CHECK_ODB ""]]
  set sdc [file normalize [setting CHECK_SDC [file join $root constraints func.sdc]]]
  set corner [string toupper [setting CHECK_CORNER SS]]
  set output [file normalize [setting CHECK_REPORT ""]]
  set rtl [file normalize [setting CHECK_RTL [file join $root rtl]]]
  set testbench [file join $root tb]
  set spef [expr {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne "" ? [file normalize $::env(CHECK_SPEF)] : ""}]
  foreach path [concat [list $database $sdc] $spef] {
    if {![file isfile $path]} {
      error "$path is missing"
    }
  }
  set rtl_files [glob -nocomplain -directory $rtl *.sv]
  set testbench_files [glob -nocomplain -directory $testbench *.sv]
  if {[llength $rtl_files] == 0 || [llength $testbench_files] == 0} {
    error "no RTL in $rtl or no testbench in $testbench"
  }
  if {![file isdirectory [file dirname $output]]} {
    error "[file dirname $output] is missing"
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

  # exceptions as read
  # Every exception command is noted with its arguments and the SDC line on
  # which it ends, then handed to the timer unchanged.
  set exceptions {}
  namespace eval ::recorded {}
  foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups} {
    rename $command ::recorded::$command
    proc $command {args} [string map [list COMMAND $command] {
      lappend ::exceptions [list COMMAND [info script] $::sta::include_line $args]
      uplevel 1 [linsert $args 0 ::recorded::COMMAND]
    }]
  }

  # The port budgets in the SDC take their reference pins from the built tree.
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {$spef ne ""} {
    read_spef $spef
    set parasitics "parasitics from ``[relative $::env(CHECK_SPEF)]``"
  } else {
    source [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]
    estimate_parasitics -placement
    set parasitics "placement parasitics"
  }
  foreach clock [concat $clocks clk_ring] {
    if {[llength [get_clocks -quiet $clock]] == 0} {
      error "the SDC defines no clock $clock"
    }
  }
} message]} {
  puts "FAIL inputs: $message"
  puts "FAIL"
  exit 1
}

# registers by clock
# Registers and macros with one clock at their clock pin. A second clock at
# a register of the three would make its paths ambiguous.
set domain_of [dict create]
set instance_of [dict create]
set sinks [dict create]
set ambiguous {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set registered [lmap clock [get_property $pin clocks] {get_name $clock}]
  set name [get_full_name [$pin instance]]
  if {[llength $registered] == 1} {
    dict set domain_of $name [lindex $registered 0]
    dict set instance_of $name [$pin instance]
    dict lappend sinks [lindex $registered 0] $name
  } elseif {[llength [lmap clock $registered {expr {$clock in $clocks ? $clock : [continue]}}]] > 0} {
    lappend ambiguous [plain $name]
  }
}
report [expr {[llength $ambiguous] == 0}] registers \
  [expr {[llength $ambiguous] ? "[llength $ambiguous] with more than one clock, for example [lindex $ambiguous 0]" : "each clocked by one clock"}]
foreach clock $clocks {
  if {![dict exists $sinks $clock]} {
    report 0 registers "no register is clocked by $clock"
  }
}

# endpoints by clock
# Every data pin of the registers, macros and clock gates of a clock must end
# a timed setup path, and so must every output port. A pin held constant by
# the case analysis (SE, the gates' test enable) is no endpoint.
set expected [dict create]
set constant [dict create]
set gates [dict create]
foreach gate [get_cells -quiet -filter "ref_name=~ICG*" *] {
  set registered [lmap clock [get_property [get_pins -of_objects $gate -filter "lib_pin_name==CLK"] clocks] {get_name $clock}]
  if {[llength $registered] == 1} {
    foreach pin [get_pins -of_objects $gate -filter "direction==input"] {
      if {[get_property $pin lib_pin_name] ne "CLK"} {
        dict lappend gates [lindex $registered 0] $pin
      }
    }
  }
}
foreach clock $clocks {
  set pins [lmap pin [all_registers -data_pins -clock [get_clocks $clock]] {
    set name [get_full_name [$pin instance]]
    expr {[dict exists $domain_of $name] && [dict get $domain_of $name] eq $clock ? $pin : [continue]}
  }]
  if {[dict exists $gates $clock]} {
    lappend pins {*}[dict get $gates $clock]
  }
  foreach pin $pins {
    set cell [get_property [$pin instance] ref_name]
    set kind [expr {[string match fakeram* $cell] ? "macro" : [string match ICG* $cell] ? "gate" : [get_property $pin lib_pin_name] eq "SI" ? "SI" : "D"}]
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      dict incr constant [list $clock [get_property $pin lib_pin_name]]
    } else {
      dict set expected $clock [get_full_name $pin] $kind
    }
  }
}

set counts {}
set outputs_timed 0
foreach clock $clocks {
  set timed [dict create]
  foreach path_end [find_timing_paths -to [get_clocks $clock] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    dict set timed [get_full_name [get_property $path_end endpoint]] [$path_end is_path_delay]
  }
  set tally [dict create D 0 SI 0 macro 0 gate 0 port 0 other 0]
  dict for {name kind} [dict get $expected $clock] {
    if {[dict exists $timed $name]} {
      dict incr tally $kind
    }
  }
  dict for {name bounded} $timed {
    if {![dict exists $expected $clock $name]} {
      if {[llength [get_ports -quiet $name]] > 0} {
        dict incr tally port
        incr outputs_timed
      } else {
        dict incr tally other
      }
    }
  }
  set missing [lmap name [dict keys [dict get $expected $clock]] {expr {[dict exists $timed $name] ? [continue] : [plain $name]}}]
  lappend counts [list $clock [dict get $tally D] [dict get $tally SI] [dict get $tally macro] [dict get $tally gate] \
    [dict get $tally port] [join [lmap {key count} $constant {expr {[lindex $key 0] eq $clock ? "[lindex $key 1] $count" : [continue]}}] ", "] \
    [dict size $timed] [llength $missing]]
  report [expr {[llength $missing] == 0 && [dict get $tally other] == 0}] "endpoints $clock" [expr {[llength $missing] \
    ? "[llength $missing] unconstrained, for example [lindex $missing 0]" \
    : "[dict size $timed] timed, none unconstrained[expr {[dict get $tally other] ? ", but [dict get $tally other] not among its pins" : ""}]"}]
}
set ports [llength [all_outputs]]
set outputs_ring 0
foreach path_end [find_timing_paths -to [get_clocks clk_ring] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  if {[[get_property $path_end endpoint] is_top_level_port]} {
    incr outputs_ring
  }
}
report [expr {$outputs_timed + $outputs_ring == $ports}] "output ports" \
  "$outputs_timed timed in the three clocks and $outputs_ring in clk_ring, of $ports"

# paths by clock pair
# Slack is reported here and judged by sign-off.
set pairs [dict create]
foreach launch $clocks {
  foreach capture $clocks {
    if {[catch {
      dict set pairs "$launch $capture" [timing [list -from [get_clocks $launch] -to [get_clocks $capture]]]
    } message]} {
      report 0 "paths $launch $capture" "could not run: $message"
      dict set pairs "$launch $capture" {}
    }
  }
}

# crossings
# The register paths between two of the clocks, by the RTL signals that they
# carry, each named by its launching registers. Every launching register of
# the pair must belong to a crossing.
set crossings {
  {clk_lane clk_half "Lane reset" {clocks.lane_reset_sync.*}}
  {clk_lane clk_half "Phase counter" {clocks.phase*}}
  {clk_lane clk_half "Error words, windows and flags from S7, the pair register and the burst gate" {slicer.* adapter.* bursts.*}}
  {clk_lane clk_qtr "Lane reset" {clocks.lane_reset_sync.*}}
  {clk_lane clk_qtr "Burst events, save due" {bursts.*}}
  {clk_lane clk_qtr "Offsets in the save data" {frontend.* tail.*}}
  {clk_half clk_lane "Tap broadcast (taps and 3h into the tap copies)" {adapter.tap* adapter.g_tap.*}}
  {clk_half clk_qtr "Save data, err_mean and flags" {adapter.*}}
  {clk_qtr clk_half "Restore bus into the accumulators" {snapshots.*}}
  {clk_qtr clk_half "Restore strobe, save grant" {bursts.*}}
  {clk_qtr clk_half "Register fields (step, adapt_en)" {registers.*}}
  {clk_qtr clk_lane "Restore bus into dc_acc and O" {snapshots.*}}
  {clk_qtr clk_lane "Restore strobe, restore and save state" {bursts.*}}
  {clk_qtr clk_lane "Register fields" {registers.*}}
}
set crossing_rows {}
foreach pair [dict keys $pairs] {
  lassign $pair launch capture
  if {$launch eq $capture} {
    continue
  }
  set claimed [dict create]
  set named 0
  foreach crossing $crossings {
    lassign $crossing from to title patterns
    if {$from ne $launch || $to ne $capture} {
      continue
    }
    incr named
    set starts {}
    foreach name [dict get $sinks $launch] {
      foreach pattern $patterns {
        if {![dict exists $claimed $name] && [string match $pattern [plain $name]]} {
          dict set claimed $name 1
          lappend starts [dict get $instance_of $name]
        }
      }
    }
    if {[catch {
      if {[llength $starts] == 0} {
        error "no $launch register matches [join $patterns { }]"
      }
      set kinds [timing [list -from $starts -to [get_clocks $capture]]]
      if {![dict exists $kinds "registers setup"]} {
        error "no register path is timed"
      }
      lappend crossing_rows [concat [list $launch $capture $title [join [lmap pattern $patterns {expr {"``$pattern``"}}] " "]] \
        [cells $kinds registers]]
    } message]} {
      report 0 "crossing $launch $capture" "$title: $message"
    }
  }
  if {$named == 0 && [dict exists $pairs $pair "registers setup"]} {
    report 0 "crossing $launch $capture" "register paths are timed, but no crossing is named"
  }

  # launching registers outside every crossing
  set rest [lmap name [dict get $sinks $launch] {expr {[dict exists $claimed $name] ? [continue] : [dict get $instance_of $name]}}]
  if {[llength $rest] > 0} {
    set kinds [timing [list -from $rest -to [get_clocks $capture]]]
    if {[dict exists $kinds "registers setup"]} {
      set example [dict get $kinds "registers setup" start]
      report 0 "crossing $launch $capture" "[dict get $kinds "registers setup" count] endpoints reached from registers of no crossing, for example $example"
    }
  }
}
report [expr {[llength $crossing_rows] > 0}] crossings "[llength $crossing_rows] crossings between the three clocks"

# RTL enables
# An enable is a signal that the RTL tests as a register load condition.
set enables [dict create]
foreach file $rtl_files {
  foreach {match name} [regexp -all -inline {\mif\s*\(\s*!?\s*([A-Za-z_][A-Za-z0-9_]*)\s*\)} [read_text $file]] {
    dict lappend enables $name [file tail $file]
  }
}

# Netlist registers that drive an RTL enable: a register of that name, or
# the register bit that an assign of the enable selects, in each instance
# of the module that holds the assign.
proc drivers_of {enable} {
  set found {}
  foreach name [dict keys $::domain_of] {
    if {[regexp [format {(^|\.)%s(\[[0-9]+\])?(\$|$)} $enable] [plain $name]]} {
      lappend found $name
    }
  }
  if {[llength $found] > 0} {
    return [list $found "register $enable"]
  }
  foreach file $::rtl_files {
    set text [read_text $file]
    if {[regexp [format {\massign\s+%s\s*=\s*([A-Za-z_][A-Za-z0-9_]*)(\[[0-9]+\])?\s*;} $enable] $text assign signal bit]
        && [regexp {\mmodule\s+([A-Za-z_][A-Za-z0-9_]*)} $text -> module]} {
      foreach other $::rtl_files {
        foreach {match instance} [regexp -all -inline [format {\m%s\s+(?:#\([^)]*\)\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*\(} $module] [read_text $other]] {
          foreach name [dict keys $::domain_of] {
            if {[string first "$instance.$signal$bit\$" [plain $name]] == 0 || [plain $name] eq "$instance.$signal$bit"} {
              lappend found $name
            }
          }
        }
      }
      return [list $found "``$assign`` in [file tail $file]"]
    }
  }
  return [list {} "no register or assign in the RTL"]
}

# exceptions among the three clocks
# The comment of an exception is every comment line of its paragraph in the
# SDC, from the blank line above down to the command itself.
set reaching [dict create]
set texts [dict create]
set notes [dict create]
set listed {}
set unlisted {}
set problems {}
set multicycles [dict create]
set port_listed {}
foreach exception $exceptions {
  lassign $exception command file line arguments
  set outcome [catch {
    if {![dict exists $texts $file]} {
      dict set texts $file [split [read_text $file] \n]
    }
    set lines [dict get $texts $file]
    if {$line < 1 || $line > [llength $lines]} {
      error "line $line is outside [file tail $file]"
    }
    set first [expr {$line - 1}]
    while {$first > 0 && [string index [lindex $lines [expr {$first - 1}]] end] eq "\\"} {
      incr first -1
    }
    set comment {}
    for {set index [expr {$first - 1}]} {$index >= 0 && [string trim [lindex $lines $index]] ne ""} {incr index -1} {
      if {[regexp {^\s*#(.*)$} [lindex $lines $index] -> words]} {
        set comment [linsert $comment 0 [string trim $words]]
      }
    }
    set source [string trim [join [lmap text [lrange $lines $first [expr {$line - 1}]] {string trim [string trimright $text \\]}] " "]]

    set values [dict create from {} to {} through {}]
    set flags {}
    set groups {}
    set numbers {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word -> edge key]} {
        dict lappend values $key [lindex $arguments [incr index]]
      } elseif {$word eq "-group"} {
        lappend groups [lmap object [lindex $arguments [incr index]] {
          expr {[regexp {_p_Clock$} $object] ? [get_name $object] : $object}
        }]
      } elseif {$word in {-name -comment}} {
        incr index
      } elseif {[string is double -strict $word]} {
        lappend numbers $word
      } elseif {$word in {-setup -hold -start -end -rise -fall -ignore_clock_latency -reset_path -asynchronous -physically_exclusive
                          -logically_exclusive -allow_paths}} {
        lappend flags $word
      } else {
        error "unparsed argument $word"
      }
    }

    if {$command eq "set_clock_groups"} {
      set named [lmap group $groups {lmap clock $group {expr {$clock in $clocks ? $clock : [continue]}}}]
      set named [lmap group $named {expr {[llength $group] ? $group : [continue]}}]
      if {[llength $named] > 1} {
        lappend problems "line $line of [file tail $file], $source, separates [join [concat {*}$named] {, }]"
        lappend unlisted "line $line of [file tail $file]: ``$source`` separates [join [concat {*}$named] {, }] (not allowed)"
      }
      continue
    }

    set from_side [side [dict get $values from]]
    set to_side [side [dict get $values to]]
    set pairs_covered [covered $from_side $to_side]
    if {[dict size $pairs_covered] == 0} {
      if {[dict get $from_side ports] + [dict get $to_side ports] > 0} {
        if {$command eq "set_false_path" && "-hold" ni $flags} {
          lappend problems "line $line of [file tail $file], $source, removes the setup check of ports"
        }
        lappend port_listed "- line $line of [file tail $file]: ``$source``."
      }
      continue
    }
    set where "line $line of [file tail $file]"
    set covers [join [lmap pair [dict keys $pairs_covered] {join $pair " to "}] ", "]
    lassign [lindex [dict values $pairs_covered] 0] start end
    set example [expr {$start eq "" ? "" : $end eq "" ? ", for example from [plain $start]" : ", for example [plain $start] to [plain $end]"}]
    if {$command eq "set_false_path" || ($command eq "set_max_delay" && "-ignore_clock_latency" in $flags)} {
      lappend problems "$where, $source, covers $covers$example"
      set label "$command, not allowed"
    } elseif {$command eq "set_multicycle_path"} {
      set named [lmap name [dict keys $enables] {expr {[regexp "\\m${name}\\M" [join $comment " "]] ? $name : [continue]}}]
      set multiplier [lindex $numbers 0]
      set check [expr {"-hold" in $flags ? "hold" : "setup"}]
      set counted [expr {"-end" in $flags ? "end" : "-start" in $flags || $check eq "hold" ? "start" : "end"}]
      if {[llength $named] == 0} {
        lappend problems "$where, $source, covers $covers$example, but its comment names no RTL enable"
        set label "multicycle, no enable named"
      } else {
        set label "multicycle $multiplier $check on [join $named {, }]"
      }
      set cross [lmap pair [dict keys $pairs_covered] {expr {[lindex $pair 0] ne [lindex $pair 1] ? $pair : [continue]}}]
      if {$counted eq "start" && [llength $cross] > 0} {
        lappend problems "$where, $source, covers $covers$example, but counts its $check multiplier in the launching clock (-start)"
        set label "$label, counted in the launching clock"
      }
      set key [list [dict get $values from] [dict get $values to] [dict get $values through]]
      dict lappend multicycles $key [dict create where $where source $source check $check multiplier $multiplier \
        counted $counted enables $named values $values]
    } else {
      set label $command
    }
    foreach pair [dict keys $pairs_covered] {
      dict lappend notes $pair $label
    }
    set quoted [expr {$start eq "" ? "" : $end eq "" ? ", for example from ``[plain $start]``" : ", for example ``[plain $start]`` to ``[plain $end]``"}]
    lappend listed [list $where $source $covers $label $quoted]
  } message]
  if {$outcome == 1} {
    lappend problems "line $line of [file tail $file]: could not judge $command: $message"
    lappend unlisted "line $line of [file tail $file]: $command could not be judged ($message)"
  }
}

# multicycle groups
# The setup and hold lines with the same ends form one group. The timer's
# edges of the group are printed, and a hold edge before the launching edge
# or a setup edge after the next launching edge fails. The enable that the comment names must reach the data input of
# every endpoint of the group through the netlist, and a testbench assertion
# must check it.
set group_texts {}
dict for {key entries} $multicycles {
  lassign $key from to through
  set options [list -from [concat {*}$from] -to [concat {*}$to]]
  if {[llength $through] > 0} {
    lappend options -through [concat {*}$through]
  }
  set where [join [lmap entry $entries {dict get $entry where}] " and "]
  set enable_names [lsort -unique [concat {*}[lmap entry $entries {dict get $entry enables}]]]
  set text [list]
  if {[catch {
    set kinds [timing $options]
    if {![dict exists $kinds "registers setup"] || ![dict exists $kinds "registers hold"]} {
      error "no register path of the group is timed for both setup and hold"
    }
    set setup_edge [dict get $kinds "registers setup" edge]
    set hold_edge [dict get $kinds "registers hold" edge]
    set endpoints [lsort -unique [concat [dict get $kinds "registers setup" endpoints] [dict get $kinds "registers hold" endpoints]]]
    if {$hold_edge < 0} {
      set source [dict get [lindex $entries end] source]
      lappend problems "$where, $source, puts the hold edge at $hold_edge ps, before the launching edge"
    }

    # The launching register changes at its next edge, so a setup edge beyond
    # one launching period lets the capture take the next word.
    set launch_period ""
    foreach object [concat {*}$from] {
      set clock [get_name $object]
      if {$clock in {clk_lane clk_half clk_qtr}} {
        set launch_period [expr {round([get_property [get_clocks $clock] period])}]
      }
    }
    if {$launch_period eq ""} {
      lappend problems "$where: the launching clock of the group is not one of the three clocks"
    } elseif {$setup_edge > $launch_period} {
      set source [lindex [lmap entry $entries {expr {[dict get $entry check] eq "setup" ? [dict get $entry source] : [continue]}}] end]
      lappend problems "$where, $source, puts the setup edge at $setup_edge ps, beyond the next launching edge at $launch_period ps"
    }
    foreach entry $entries {
      lappend text "- ``[dict get $entry source]`` ([dict get $entry where])."
    }
    lappend text "" "Setup edge $setup_edge ps and hold edge $hold_edge ps from the launching edge, on [llength $endpoints] endpoints."
    puts "multicycle $where: setup edge $setup_edge ps, hold edge $hold_edge ps, [llength $endpoints] endpoints"

    if {[llength $enable_names] == 0} {
      error "no enable named"
    }
    foreach enable $enable_names {
      lassign [drivers_of $enable] drivers origin
      if {[llength $drivers] == 0} {
        lappend problems "$where: the enable $enable has no driving register in the netlist ($origin)"
        continue
      }
      set pins {}
      foreach driver $drivers {
        lappend pins {*}[get_pins -of_objects [dict get $instance_of $driver] -filter "direction==output"]
      }
      set reached [dict create]
      foreach pin [get_fanout -from $pins -endpoints_only -flat] {
        dict set reached [get_full_name $pin] 1
      }
      set unreached [lmap name $endpoints {expr {[dict exists $reached $name] ? [continue] : [plain $name]}}]
      if {[llength $unreached] > 0} {
        lappend problems "$where: $enable reaches [expr {[llength $endpoints] - [llength $unreached]}] of [llength $endpoints] endpoints, not for example [lindex $unreached 0]"
      }
      set loaded [lsort -unique [lmap file $rtl_files {expr {[regexp [format {\mif\s*\(\s*%s\s*\)} $enable] [read_text $file]] ? [file tail $file] : [continue]}}]]
      lappend text "" "The enable ``$enable`` comes from $origin and loads the registers in [join $loaded {, }]." \
        "Its netlist register [join [lmap driver $drivers {expr {"``[plain $driver]``"}}] {, }] reaches the data input of\
        [expr {[llength $endpoints] - [llength $unreached]}] of the [llength $endpoints] endpoints through the load logic\
        (traced with ``get_fanout``)."

      # assertions on the enable
      set checks {}
      foreach file [concat $testbench_files $rtl_files] {
        foreach {match label body} [regexp -all -inline {([A-Za-z_][A-Za-z0-9_]*)\s*:\s*assert\s+([^;]*)} [read_text $file]] {
          regsub {\melse\M.*$} $body "" body
          if {[string first $enable $body] >= 0} {
            lappend checks [list [expr {$file in $testbench_files ? "testbench" : "RTL"}] $label [file tail $file]]
          }
        }
      }
      set bench [lmap check $checks {expr {[lindex $check 0] eq "testbench" ? "``[lindex $check 1]`` in [lindex $check 2]" : [continue]}}]
      set design [lmap check $checks {expr {[lindex $check 0] eq "RTL" ? "``[lindex $check 1]`` in [lindex $check 2]" : [continue]}}]
      if {[llength $bench] == 0} {
        lappend problems "$where: no testbench assertion checks $enable"
      }
      set faults [lmap patch [lsort [glob -nocomplain -directory [file join $root tests cases copy_phase] *.patch]] {
        expr {[string first $enable [read_text $patch]] >= 0 ? "``[file tail $patch]``" : [continue]}
      }]
      lappend text "" "Testbench assertions on ``$enable``: [join $bench {, }]. RTL assertions: [expr {[llength $design] ? [join $design {, }] : "none"}].\
        The faults that must make them fire are [expr {[llength $faults] ? [join $faults {, }] : "none"}] in tests/cases/copy_phase."
    }
  } message]} {
    lappend problems "$where: the multicycle group could not be judged: $message"
  }
  lappend group_texts [join $text \n]
}
report [expr {[llength $problems] == 0}] exceptions [expr {[llength $problems] \
  ? "[llength $problems] problems among the [llength $exceptions] exception commands" \
  : "[llength $listed] among the three clocks, no false path, every multicycle path tied to its enable"}]
foreach problem $problems {
  puts "  $problem"
  lappend failures $problem
}

# left out
# clk_ring is asynchronous to the three clocks. Its own paths and the FIFO
# and handshake crossings, bounded by set_max_delay, are counted only.
set outside {}
foreach {launch capture} {clk_ring clk_ring clk_ring clk_qtr clk_qtr clk_ring clk_ring clk_lane clk_lane clk_ring} {
  if {[catch {set kinds [timing [list -from [get_clocks $launch] -to [get_clocks $capture]]]} message]} {
    report 0 "paths $launch $capture" "could not run: $message"
    continue
  }
  set count 0
  foreach {key figures} $kinds {
    if {[lindex $key 1] eq "setup"} {
      incr count [dict get $figures count]
    }
  }
  if {$count > 0} {
    lappend outside [list $launch $capture $count [join [lsort -unique [lmap key [dict keys $kinds] {lindex $key 0}]] ", "]]
  }
}

# report
proc section {title} {
  return [list $title [string repeat - [string length $title]] ""]
}

if {[catch {
  set kind_names {registers "Registers and macros" shift "Scan shift (SI)" input "Input ports" output "Output ports"
    pins "Reset and scan pins, set_max_delay" bounded "Registers, set_max_delay"}
  set pair_rows {}
  dict for {pair kinds} $pairs {
    set present [lsort -unique [lmap key [dict keys $kinds] {lindex $key 0}]]
    if {[llength $present] == 0} {
      report 0 "paths [join $pair { }]" "no path is timed"
    }
    foreach kind {registers shift input output pins bounded} {
      if {$kind in $present} {
        set note [expr {[dict exists $notes $pair] && $kind eq "registers" ? [join [lsort -unique [dict get $notes $pair]] "; "] : ""}]
        lappend pair_rows [concat $pair [list [dict get $kind_names $kind]] [cells $kinds $kind] [list $note]]
      }
    }
  }

  set title "Paths among clk_lane, clk_half and clk_qtr at $corner"
  set text [list $title [string repeat = [string length $title]] ""]
  lappend text "Generated by ``scripts/report_sync_paths.tcl`` from ``[relative $::env(CHECK_ODB)]`` with ``[file tail $sdc]``," \
    "$parasitics, the $corner libraries and propagated clocks." ""
  lappend text "Result: [expr {[llength $failures] ? "FAIL" : "PASS"}]." ""
  foreach failure $failures {
    lappend text "- FAIL $failure"
  }
  if {[llength $failures]} {
    lappend text ""
  }
  lappend text "Slack is in ps, with the number of failing endpoints in parentheses, and is judged by sign-off." \
    "The edges are the setup and the hold capture edge of the worst path, in ps from its launching edge." \
    "Every endpoint is counted once, with its worst path from the launching clock." ""

  lappend text {*}[section "Clock pairs"]
  lappend text "The timer takes the ports' input and output delays against clk_lane, so the port paths are" \
    "clk_lane paths and have rows of their own. The reset and scan pins are bounded by set_max_delay," \
    "with no hold check, because they are asynchronous (see Exceptions). The scan shift paths into SI" \
    "carry no data while scan_en is low, and mode scan times them again." ""
  lappend text [table {From To Paths Endpoints "Setup slack" "Hold slack" "Edges" Exceptions} $pair_rows] ""

  lappend text {*}[section "Crossings"]
  lappend text "The register paths between two of the clocks, by the RTL signals that they carry. Each crossing is" \
    "named by its launching registers, and every register path between the two clocks starts at one of them." \
    "An endpoint that two crossings reach is counted in both." ""
  lappend text [table {From To Crossing "Launching registers" Endpoints "Setup slack" "Hold slack" "Edges"} $crossing_rows] ""

  lappend text {*}[section "Endpoints"]
  lappend text "Every data pin of the registers, macros and clock gates of each clock ends a timed setup path," \
    "and so does every output port. Pins held constant by the case analysis or a tie cell are not endpoints" \
    "(Constant, by pin). Hold is not counted here, since the asynchronous pins have no hold check." ""
  lappend text [table {Clock "D pins" "SI pins" "Macro pins" "Gate enables" "Output ports" "Constant" "Timed" "Unconstrained"} $counts] ""
  lappend text "Of the $ports output ports, $outputs_timed are timed against the three clocks and $outputs_ring against clk_ring." ""

  lappend text {*}[section "Multicycle paths"]
  if {[llength $group_texts] == 0} {
    lappend text "No multicycle path covers a path among these clocks."
  }
  foreach group $group_texts {
    lappend text $group ""
  }

  lappend text {*}[section "Exceptions"]
  if {[llength $listed] + [llength $unlisted] == 0} {
    lappend text "No exception covers a path among these clocks."
  }
  foreach entry $listed {
    lassign $entry where source covers label example
    lappend text "- $where: ``$source``, $covers$example ($label)."
  }
  foreach entry $unlisted {
    lappend text "- $entry."
  }
  lappend text "" "On the asynchronous reset and scan pins, which the timer refers to clk_lane and clk_ring:" "" {*}$port_listed ""

  lappend text {*}[section "Left out"]
  lappend text "clk_ring is asynchronous to the three clocks, so its own paths, the two FIFOs and the reset" \
    "handshake are not among them. Their crossings enter two-stage synchronizers and are bounded by" \
    "set_max_delay, which sign-off judges. They are counted here only." ""
  lappend text [table {From To Endpoints Kinds} $outside] "" \
    "Mode scan is not timed here."

  if {[llength $pair_rows] == 0 || [llength $crossing_rows] == 0 || [llength $outside] == 0} {
    error "an empty section"
  }
  set stream [open $output w]
  puts $stream [string trimright [join $text \n]]
  close $stream
  report [expr {[dict size $pairs] == 9}] report "[dict size $pairs] clock pairs written to [relative $output]"
} message]} {
  report 0 report "could not write: $message"
}

if {[llength $failures] > 0} {
  puts "FAIL"
  exit 1
}
puts "PASS"
