# Scan chain table of a purslane_lane database: domain, length and output of every chain

set root [file normalize [file join [file dirname [info script]] ..]]
set chain_count 16
set failures 0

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

# A path inside the repository as the repository names it. It is not
# normalized, which would follow the link behind build/ out of the tree.
proc relative {path} {
  if {[file pathtype $path] ne "absolute"} {
    set path [file join [pwd] $path]
  }
  set prefix $::root/
  if {[string first $prefix $path] == 0} {
    return [string range $path [string length $prefix] end]
  }
  return $path
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc output_text {inverted} {
  return [expr {$inverted ? "inverted" : "as shifted in"}]
}

# The next element of a chain behind a net: the SI pin of a scan flop or the
# chain's scan_out port, reached through buffers, delay cells and inverters.
# Functional loads of a flop's QN are passed over. Returns the kind, the
# object and the number of inverters on the way.
proc next_element {net out_name} {
  set found {}
  set pending [list [list $net 0]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net inversions
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[dict size $seen] > 5000} {
      error "the fanout of [plain [$net getName]] is too wide to trace"
    }
    foreach port [$net getBTerms] {
      if {[$port getName] eq $out_name} {
        lappend found [list port $port $inversions]
      }
    }
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      set terminal [[$pin getMTerm] getName]
      if {$terminal eq "SI" && [string match SDFH* $master]} {
        lappend found [list flop $inst $inversions]
      } elseif {$terminal eq "A" && [regexp {^(BUF|HB|INV)} $master kind]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output [expr {$inversions + ($kind eq "INV")}]]
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "[plain [$net getName]] leads to [llength $found] scan inputs or outputs"
  }
  return [lindex $found 0]
}

proc read_table {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set rows [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(as shifted in|inverted)\s*$} $line -> index domain length output]} {
      dict set rows $index [list $domain $length [expr {$output eq "inverted"}]]
    }
  }
  return $rows
}

# inputs
if {[catch {
  set database [setting CHECK_ODB ""]
  set sdc [setting CHECK_SDC [file join $root constraints func.sdc]]
  set table [setting SCAN_TABLE ""]
  set write [expr {[setting SCAN_TABLE_WRITE 0] eq "1"}]
  foreach path [list $database $sdc] {
    if {![file isfile $path]} {
      error "[relative $path] is missing"
    }
  }
  if {!$write && ![file isfile $table]} {
    error "the table [relative $table] is missing"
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
      set found [lsort [glob -nocomplain [file join $library "asap7sc7p5t_${group}_[dict get $names $flavor]_SS_nldm_2*.lib*"]]]
      if {[llength $found] == 0} {
        error "no $group Liberty for flavor $flavor at SS"
      }
      read_liberty [lindex $found 0]
    }
  }
  read_liberty [file join $library fakeram7_128x64.lib]
  read_sdc $sdc
} message]} {
  puts "FAIL inputs: $message"
  exit 1
}

# domain of every scan flop
# The clock that the functional constraints bring to its clock pin, with
# scan_mode and scan_en held low.
source [file join [file dirname [info script]] spare_tie.tcl]

set domain_of [dict create]
set strays {}
set spares {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
  if {[llength $clocks] == 0 && [spare_clock_tied $inst]} {
    lappend spares $inst
    continue
  }
  if {[llength $clocks] != 1} {
    lappend strays "[plain [$inst getName]] ([expr {[llength $clocks] ? [join $clocks {, }] : "no clock"}])"
    continue
  }
  dict set domain_of $inst [lindex $clocks 0]
}
report [expr {[llength $strays] == 0}] "clocks" \
  "[dict size $domain_of] scan flops each in one clock[expr {[llength $spares] ? ", [llength $spares] spare flops with their clock tied" : ""}][expr {[llength $strays] ? ", not [join [lrange $strays 0 4] {; }]" : ""}]"

# chains from scan_in to scan_out
set chains [dict create]
set on_chain [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  set in_name "scan_in\[$index\]"
  set out_name "scan_out\[$index\]"
  if {[catch {
    set port [$block findBTerm $in_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "$in_name is not connected"
    }
    set net [$port getNet]
    set inversions 0
    set domains {}
    set length 0
    while 1 {
      lassign [next_element $net $out_name] kind object through
      incr inversions $through
      if {$kind eq "port"} {
        break
      }
      if {[dict exists $on_chain $object]} {
        error "[plain [$object getName]] is reached twice"
      }
      dict set on_chain $object $index
      incr length
      incr inversions
      if {[dict exists $domain_of $object]} {
        lappend domains [dict get $domain_of $object]
      }
      set net [[$object findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "QN of [plain [$object getName]] is not connected"
      }
    }
    set domains [lsort -unique $domains]
    if {[llength $domains] != 1} {
      error "its flops are in [expr {[llength $domains] ? [join $domains {, }] : "no clock"}]"
    }
    dict set chains $index [list [lindex $domains 0] $length [expr {$inversions % 2}]]
  } message]} {
    report 0 "chain $index" $message
  }
}
set total [llength [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $spares ? $inst : [continue]}}]]
report [expr {[dict size $on_chain] == $total}] "flops" "[dict size $on_chain] of $total scan flops on the $chain_count chains[expr {[llength $spares] ? ", [llength $spares] spare flops on none" : ""}]"

# table
if {$write} {
  set lines {}
  set title "Scan chains of the signed database"
  lappend lines $title [string repeat = [string length $title]] ""
  lappend lines "Generated by ``scripts/scan_chain_table.tcl`` (``make scan-table``) from the database" \
    "``[relative $database]``; do not edit." "" \
    "Each chain is traced from its ``scan_in`` pin through the SI and QN pins of its flops to its" \
    "``scan_out`` pin. Its domain is the clock that ``[file tail $sdc]`` brings to every flop on it," \
    "and its output is inverted when the flops and inverters on the way are odd in number." ""
  set rule "=====  ========  =====  ============="
  lappend lines $rule "Chain  Domain    Flops  Output" $rule
  dict for {index row} $chains {
    lassign $row domain length inverted
    lappend lines [format "%-5s  %-8s  %-5s  %s" $index $domain $length [output_text $inverted]]
  }
  lappend lines $rule
  if {$failures == 0} {
    file mkdir [file dirname $table]
    set stream [open $table w]
    puts $stream [join $lines \n]
    close $stream
  }
  report [expr {$failures == 0}] "table" "[dict size $chains] chains written to [relative $table]"
} else {
  set rows [read_table $table]
  report [expr {[dict size $rows] == $chain_count}] "table" "[dict size $rows] chains in [relative $table]"
  dict for {index row} $chains {
    lassign $row domain length inverted
    if {![dict exists $rows $index]} {
      report 0 "chain $index" "not in [relative $table]"
      continue
    }
    lassign [dict get $rows $index] listed_domain listed_length listed_inverted
    set matched 1
    foreach item {domain length output} traced [list $domain $length [output_text $inverted]] \
            listed [list $listed_domain $listed_length [output_text $listed_inverted]] {
      if {$traced ne $listed} {
        report 0 "chain $index $item" "traced $traced, listed $listed in [relative $table]"
        set matched 0
      }
    }
    if {$matched} {
      report 1 "chain $index" "$domain, $length flops, output [output_text $inverted], as in the table"
    }
  }
}

if {$failures > 0} {
  puts "scan chains: $failures failed"
  exit 1
}
puts "scan chains: all passed"
