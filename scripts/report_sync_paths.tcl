# Paths among clk_lane, clk_half and clk_qtr at one corner, as a table in reStructuredText

set root [file normalize [file join [file dirname [info script]] ..]]
set failures 0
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

# inputs
if {[catch {
  set database [file normalize [setting CHECK_ODB ""]]
  set sdc [file normalize [setting CHECK_SDC [file join $root constraints func.sdc]]]
  set corner [string toupper [setting CHECK_CORNER SS]]
  set output [file normalize [setting CHECK_REPORT ""]]
  set rtl [file normalize [setting CHECK_RTL [file join $root rtl]]]
  set spef [expr {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne "" ? [file normalize $::env(CHECK_SPEF)] : ""}]
  foreach path [concat [list $database $sdc] $spef] {
    if {![file isfile $path]} {
      error "$path is missing"
    }
  }
  set rtl_files [glob -nocomplain -directory $rtl *.sv]
  if {[llength $rtl_files] == 0} {
    error "no RTL in $rtl"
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
    set parasitics "parasitics from [file tail $spef]"
  } else {
    source [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]
    estimate_parasitics -placement
    set parasitics "placement parasitics"
  }
  foreach clock $clocks {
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
set domain_of [dict create]
set instance_of [dict create]
set sinks [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  set registered [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $registered] == 1} {
    set name [get_full_name [$pin instance]]
    dict set domain_of $name [lindex $registered 0]
    dict set instance_of $name [$pin instance]
    dict lappend sinks [lindex $registered 0] $name
  }
}
foreach clock $clocks {
  if {![dict exists $sinks $clock]} {
    report 0 registers "no register is clocked by $clock"
  }
}

# paths by clock pair
# Paths from and to ports are left out, since the port budgets time them, and
# so are the scan inputs, as above.
# Slack is reported here and judged by sign-off.
set rows {}
foreach launch $clocks {
  foreach capture $clocks {
    set figures [dict create]
    if {[catch {
      foreach {kind delay} {setup max hold min} {
        set worst ""
        set failing 0
        set count 0
        foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
            -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
          set endpoint [get_property $path_end endpoint]
          if {[[get_property $path_end startpoint] is_top_level_port] || [$endpoint is_top_level_port]
              || [get_property $endpoint lib_pin_name] in {SI SE}} {
            continue
          }
          set slack [get_property $path_end slack]
          if {![string is double -strict $slack]} {
            error "unreadable $kind slack $slack at [get_full_name [get_property $path_end endpoint]]"
          }
          incr count
          if {$slack < 0} {
            incr failing
          }
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        dict set figures $kind [list $count $worst $failing]
      }
      lassign [dict get $figures setup] count setup setup_failing
      lassign [dict get $figures hold] hold_count hold hold_failing
      if {$count == 0} {
        lappend rows [list $launch $capture 0 - 0 - 0]
        report 0 "paths $launch $capture" "no register path is timed"
      } else {
        lappend rows [list $launch $capture $count [format %.1f $setup] $setup_failing [format %.1f $hold] $hold_failing]
        puts [format "%s to %s: %d endpoints, setup %.1f ps (%d failing), hold %.1f ps (%d failing)" \
          $launch $capture $count $setup $setup_failing $hold $hold_failing]
      }
    } message]} {
      report 0 "paths $launch $capture" "could not run: $message"
    }
  }
}

# RTL enables
# An enable is a signal that the RTL tests as a register load condition.
set enables [dict create]
foreach file $rtl_files {
  set stream [open $file]
  set text [read $stream]
  close $stream
  foreach {match name} [regexp -all -inline {\mif\s*\(\s*!?\s*([A-Za-z_][A-Za-z0-9_]*)\s*\)} $text] {
    dict lappend enables $name [file tail $file]
  }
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
foreach exception $exceptions {
  lassign $exception command file line arguments
  set outcome [catch {
    if {![dict exists $texts $file]} {
      set stream [open $file]
      dict set texts $file [split [read $stream] \n]
      close $stream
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
      } elseif {[string match -* $word] && ![string is double -strict $word]} {
        lappend flags $word
      }
    }

    if {$command eq "set_clock_groups"} {
      set named [lmap group $groups {lmap clock $group {expr {$clock in $clocks ? $clock : [continue]}}}]
      set named [lmap group $named {expr {[llength $group] ? $group : [continue]}}]
      if {[llength $named] > 1} {
        lappend problems "line $line, $source, separates [join [concat {*}$named] {, }]"
        lappend unlisted "line $line of [file tail $file]: ``$source`` separates [join [concat {*}$named] {, }] (not allowed)"
      }
      continue
    }

    set pairs [covered [side [dict get $values from]] [side [dict get $values to]]]
    if {[dict size $pairs] == 0} {
      continue
    }
    set where "line $line of [file tail $file]"
    set covers [join [lmap pair [dict keys $pairs] {join $pair " to "}] ", "]
    lassign [lindex [dict values $pairs] 0] start end
    set example [expr {$start eq "" ? "" : $end eq "" ? ", for example from [plain $start]" : ", for example [plain $start] to [plain $end]"}]
    if {$command eq "set_false_path" || ($command eq "set_max_delay" && "-ignore_clock_latency" in $flags)} {
      lappend problems "$where, $source, covers $covers$example"
      set label "$command, not allowed"
    } elseif {$command eq "set_multicycle_path"} {
      set named [lmap name [dict keys $enables] {expr {[regexp "\\m${name}\\M" [join $comment " "]] ? $name : [continue]}}]
      if {[llength $named] == 0} {
        lappend problems "$where, $source, covers $covers$example, but its comment names no RTL enable"
        set label "multicycle, no enable named"
      } else {
        set multiplier [lindex [lmap word $arguments {expr {[string is integer -strict $word] ? $word : [continue]}}] 0]
        set label "multicycle $multiplier [join [lmap flag $flags {string trimleft $flag -}] " "] on [join $named {, }]"
      }
    } else {
      set label $command
    }
    foreach pair [dict keys $pairs] {
      dict lappend notes $pair $label
    }
    set quoted [expr {$start eq "" ? "" : $end eq "" ? ", for example from ``[plain $start]``" : ", for example ``[plain $start]`` to ``[plain $end]``"}]
    lappend listed [list $where $source $covers $label $quoted]
  } message]
  if {$outcome == 1} {
    lappend problems "line $line: could not judge $command: $message"
    lappend unlisted "line $line of [file tail $file]: $command could not be judged ($message)"
  }
}
report [expr {[llength $problems] == 0}] exceptions [expr {[llength $problems] \
  ? "[llength $problems] not allowed among the [llength $exceptions] exception commands" \
  : "[llength $listed] among the three clocks, no false path, every multicycle path names its enable"}]
foreach problem $problems {
  puts "  $problem"
}

# report
if {[catch {
  set table_rows [lmap row $rows {
    set pair [lrange $row 0 1]
    concat $row [list [expr {[dict exists $notes $pair] ? [join [lsort -unique [dict get $notes $pair]] "; "] : "none"}]]
  }]
  set title "Paths among clk_lane, clk_half and clk_qtr at $corner"
  set text [list $title [string repeat = [string length $title]] ""]
  lappend text "Database ``[file tail $database]`` with ``[file tail $sdc]``, $parasitics and propagated clocks." \
    "Slack is in ps, one path for each endpoint. Paths from and to ports are left out, since the port budgets time them," \
    "and so are the scan inputs, which carry no data while ``scan_en`` is low." ""
  lappend text [table {From To Endpoints "Setup slack" "Setup failing" "Hold slack" "Hold failing" Exceptions} $table_rows] ""
  lappend text "Exceptions" "----------" ""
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
  set stream [open $output w]
  puts $stream [string trimright [join $text \n]]
  close $stream
  report [expr {[llength $rows] == 9}] report "[llength $rows] clock pairs written to $output"
} message]} {
  report 0 report "could not write: $message"
}

if {$failures > 0} {
  puts "FAIL"
  exit 1
}
puts "PASS"
