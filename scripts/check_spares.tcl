# Spare cells of a signed database against the specification's plan
#
# CHECK_ODB is the database, SPARES_PLAN the plan that flow/spares_plan.py
# wrote from the specification, CHECK_DONT_USE the flow's don't-use
# patterns, CHECK_CHAINS the variant's scan chains and SPARES_REPLAY a list
# of cells (scripts/spare_replay_list.tcl) to build again from the spares. With
# SPARES_START set, every instance of CHECK_ODB must also equal that
# database's (name, cell, place, orientation), which is the metal-only fix's
# own check of its base layers.
read_db $::env(CHECK_ODB)
source $::env(SPARES_PLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {passed name text} {
  if {$passed} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr ::failures
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getIoType] eq "OUTPUT"} {
      return [$pin getInst]
    }
  }
  return ""
}

# spares by cluster
lassign $spares_grid columns rows
lassign $spares_double double_columns double_rows double_count
lassign $spares_input_ties tie_master tie_count
set spares [dict create]
set ties [dict create]
set misnamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_(\d+)_(\d+)_(\d+)_(\w+)_(\d+)$} $name -> column row cluster kind index]
      || $column >= $columns || $row >= $rows} {
    lappend misnamed $name
    continue
  }
  if {$kind eq "tie"} {
    dict lappend ties "$column $row $cluster" $inst
  } else {
    dict lappend spares "$column $row $cluster" $inst
  }
}
verdict [expr {[llength $misnamed] == 0}] "spare names" \
  "[llength $misnamed] spare_* cells outside the grid's names [lrange $misnamed 0 4]"

# count by kind and cluster
set wrong {}
set total 0
set clusters 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set expected [expr {$column in $double_columns && $row in $double_rows ? $double_count : 1}]
    for {set cluster 0} {$cluster < $expected} {incr cluster} {
      set tile "$column $row $cluster"
      incr clusters
      set counts [dict create]
      foreach inst [expr {[dict exists $spares $tile] ? [dict get $spares $tile] : {}}] {
        dict incr counts [[$inst getMaster] getName]
        incr total
      }
      foreach entry $spares_mix {
        lassign $entry master count
        set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
        if {$found != $count} {
          lappend wrong "cluster $tile $master $found of $count"
        }
        dict unset counts $master
      }
      dict for {master found} $counts {
        lappend wrong "cluster $tile $master $found not in the mix"
      }
      set found_ties [expr {[dict exists $ties $tile] ? [llength [dict get $ties $tile]] : 0}]
      if {$found_ties != $tie_count} {
        lappend wrong "cluster $tile $found_ties input ties of $tie_count"
      }
      foreach inst [expr {[dict exists $ties $tile] ? [dict get $ties $tile] : {}}] {
        if {[[$inst getMaster] getName] ne $tie_master} {
          lappend wrong "cluster $tile [$inst getName] is [[$inst getMaster] getName]"
        }
      }
    }
  }
}
foreach tile [dict keys [dict merge $spares $ties]] {
  lassign $tile column row cluster
  set expected [expr {$column in $double_columns && $row in $double_rows ? $double_count : 1}]
  if {$cluster >= $expected} {
    lappend wrong "cluster $tile is not in the plan"
  }
}
verdict [expr {[llength $wrong] == 0}] "spare count" \
  "$total spares and [llength [concat {*}[dict values $ties]]] input ties in $clusters clusters, [llength $wrong] differences [lrange $wrong 0 4]"

# kinds against the flow's don't-use list
# The scan flop is created by script, as the flow's own scan flops are.
set barred {}
foreach master [lsort -unique [lmap inst [concat {*}[dict values $spares] {*}[dict values $ties]] {[$inst getMaster] getName}]] {
  foreach pattern $::env(CHECK_DONT_USE) {
    if {[string match $pattern $master] && $master ne "SDFHx1_ASAP7_75t_L"} {
      lappend barred "$master ($pattern)"
    }
  }
}
verdict [expr {[llength $barred] == 0}] "spare kinds" \
  "[llength $barred] spare kinds on the don't-use list [lrange $barred 0 4]"

# don't touch
set untouchable {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend untouchable [$inst getName]
  }
}
verdict [expr {[llength $untouchable] == 0}] "don't touch" \
  "[llength $untouchable] cells marked don't touch [lrange $untouchable 0 4]"

# utilization
# Cells, spares included, and macros over the core, for the record. Fill,
# decap and tap cells are left out, as in the floorplan's figure.
set cell_area 0.0
set spare_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts [format "LIST utilization: %.1f%% of the core, %.0f um2 of cells (%.0f um2 of them spares) and %.0f um2 of macros in %.0f um2" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $spare_area $macro_area $core_area]

# tiles by place
set outside {}
foreach inst [concat {*}[dict values $spares] {*}[dict values $ties]] {
  regexp {^spare_(\d+)_(\d+)_\d+_} [$inst getName] -> column row
  lassign [centre $inst] x y
  set core [$block getCoreArea]
  set at_column [expr {int(($x - [$core xMin]) * $columns / [$core dx])}]
  set at_row [expr {int(($y - [$core yMin]) * $rows / [$core dy])}]
  if {$at_column != $column || $at_row != $row} {
    lappend outside [$inst getName]
  }
}
verdict [expr {[llength $outside] == 0}] "spare places" \
  "[llength $outside] spares outside their own tile [lrange $outside 0 4]"

# inputs, outputs, clocks and chains
set open_inputs {}
set foreign_ties {}
set used_outputs {}
set clocked {}
foreach inst [concat {*}[dict values $spares]] {
  foreach pin [$inst getITerms] {
    set terminal [$pin getMTerm]
    if {[$terminal getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    if {[$terminal getIoType] eq "INPUT"} {
      if {$net eq "NULL"} {
        lappend open_inputs [$inst getName]/[$terminal getName]
        continue
      }
      set driver [driver_of $net]
      if {$driver eq "" || ![string match spare_*_tie_* [$driver getName]] || [llength [$net getBTerms]] > 0} {
        lappend foreign_ties [$inst getName]/[$terminal getName]
      }
      if {[$terminal getName] eq "CLK" && ($driver eq "" || ![string match spare_*_tie_* [$driver getName]])} {
        lappend clocked [$inst getName]
      }
    } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      lappend used_outputs [$inst getName]/[$terminal getName]
    }
  }
}
foreach inst [concat {*}[dict values $ties]] {
  set net [[$inst findITerm L] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    lappend foreign_ties [$inst getName]
    continue
  }
  foreach pin [$net getITerms] {
    if {![string match spare_* [[$pin getInst] getName]]} {
      lappend foreign_ties [$inst getName]->[[$pin getInst] getName]
    }
  }
}
verdict [expr {[llength $open_inputs] == 0 && [llength $foreign_ties] == 0}] "spare inputs" \
  "[llength $open_inputs] open inputs [lrange $open_inputs 0 4], [llength $foreign_ties] inputs or ties not on a spare tie net alone [lrange $foreign_ties 0 4]"
verdict [expr {[llength $used_outputs] == 0}] "spare outputs" \
  "[llength $used_outputs] connected outputs [lrange $used_outputs 0 4]"
verdict [expr {[llength $clocked] == 0}] "spare clocks" \
  "[llength $clocked] spare flops clocked from a net other than their tie net [lrange $clocked 0 4]"

if {[info exists ::env(CHECK_CHAINS)]} {
  set stream [open $::env(CHECK_CHAINS)]
  set chains [read $stream]
  close $stream
  set chained [regexp -all -inline {spare_\d+_\d+_\d+_\w+} $chains]
  verdict [expr {[llength $chained] == 0}] "spare chains" \
    "[llength $chained] spares in [file tail $::env(CHECK_CHAINS)] [lrange $chained 0 4]"
}

# units
# A register belongs to the unit named by its instance path, and a gate to
# the unit of the first register that its output reaches, as in the
# floorplan script.
set unit_names {
  adapter Adaptation bursts {Ring interface} canceller Canceller clocks {Clocks and resets}
  frontend {Receive front end} node {Ring interface} registers {Ring interface}
  request_fifo {Ring interface} response_fifo {Ring interface} slicer Slicer
  snapshots {Snapshot store} tail {Tail buffer}
}
set unit_of [dict create]
set queue {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] || ![regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
    continue
  }
  regexp {^\\?([a-z_]+)} $name -> prefix
  if {![dict exists $unit_names $prefix]} {
    continue
  }
  dict set unit_of $inst [dict get $unit_names $prefix]
  lappend queue $inst
}
while {[llength $queue] > 0} {
  set next {}
  foreach inst $queue {
    set unit [dict get $unit_of $inst]
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getIoType] ne "INPUT" || [$pin getNet] eq "NULL"} {
        continue
      }
      set source [driver_of [$pin getNet]]
      if {$source eq "" || [dict exists $unit_of $source] || [string match spare_* [$source getName]]} {
        continue
      }
      dict set unit_of $source $unit
      lappend next $source
    }
  }
  set queue $next
}

# distance to a spare of each kind
# Cells are taken on a 1 um grid and measured from the middle of their
# square, and the grid's own error (up to 1 um along x plus y) is added to
# every distance, so the figure never reads short.
set places [dict create]
foreach inst [concat {*}[dict values $spares]] {
  dict lappend places [[$inst getMaster] getName] [centre $inst]
}
set bins [dict create]
dict for {inst unit} $unit_of {
  lassign [centre $inst] x y
  dict set bins $unit "[expr {$x / $dbu}] [expr {$y / $dbu}]" 1
}
set limits [dict create]
foreach entry $spares_limits {
  dict set limits {*}$entry
}
puts "LIST spare reach: unit, cells, farthest distance in um to a spare of each kind"
dict for {unit cells} $bins {
  set worst 0
  set worst_kind ""
  foreach master [dict keys $places] {
    set points [dict get $places $master]
    foreach cell [dict keys $cells] {
      lassign $cell x y
      set best ""
      foreach point $points {
        set distance [expr {abs(($x + 0.5) * $dbu - [lindex $point 0]) + abs(($y + 0.5) * $dbu - [lindex $point 1])}]
        if {$best eq "" || $distance < $best} {
          set best $distance
        }
      }
      set best [expr {double($best) / $dbu + 1.0}]
      if {$best > $worst} {
        set worst $best
        set worst_kind $master
      }
    }
  }
  set cell_count [llength [lsearch -all -exact [dict values $unit_of] $unit]]
  if {![dict exists $limits $unit]} {
    verdict 0 "spare reach" "$unit has no limit in the plan"
    continue
  }
  verdict [expr {$worst <= [dict get $limits $unit]}] "spare reach" \
    [format "%s, %d cells, %.1f um to the farthest %s (limit %s um)" $unit $cell_count $worst $worst_kind [dict get $limits $unit]]
}
foreach unit [dict keys $limits] {
  if {![dict exists $bins $unit]} {
    verdict 0 "spare reach" "$unit has no cells in the database"
  }
}

# replay of a fix
# Each added cell of the list takes, at its own place, the nearest free
# spare of its kind, or the spares of its recipe, within the plan's reach.
# Cells with the fewest candidates go first.
proc cell_kind {master} {
  if {![regexp {^([A-Z]+[0-9]*?)x[0-9p]+f?_ASAP7} $master -> kind]} {
    return $master
  }
  return $kind
}

if {[info exists ::env(SPARES_REPLAY)]} {
  set reach [expr {$spares_reach * $dbu}]
  set free [dict create]
  foreach inst [concat {*}[dict values $spares]] {
    dict lappend free [cell_kind [[$inst getMaster] getName]] [list [$inst getName] {*}[centre $inst]]
  }
  set stream [open $::env(SPARES_REPLAY)]
  set wanted {}
  foreach line [split [read $stream] "\n"] {
    if {[lindex $line 0] ne "added"} {
      continue
    }
    set inst [$block findInst [lindex $line 1]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} [lindex $line 1]]]
    }
    if {$inst eq "NULL"} {
      verdict 0 "spare replay" "[lindex $line 1] of [file tail $::env(SPARES_REPLAY)] is not in the database"
      continue
    }
    set kind [cell_kind [[$inst getMaster] getName]]
    set parts [expr {[dict exists $free $kind] ? [list $kind] : [dict exists $spares_recipes $kind] ? [dict get $spares_recipes $kind] : {}}]
    lassign [centre $inst] x y
    set candidates 0
    foreach part $parts {
      foreach spare [expr {[dict exists $free $part] ? [dict get $free $part] : {}}] {
        if {abs([lindex $spare 1] - $x) + abs([lindex $spare 2] - $y) <= $reach} {
          incr candidates
        }
      }
    }
    lappend wanted [list $candidates [$inst getName] $kind $parts $x $y]
  }
  close $stream
  set built 0
  set unbuilt {}
  set used 0
  foreach cell [lsort -integer -index 0 $wanted] {
    lassign $cell candidates name kind parts x y
    if {[llength $parts] == 0} {
      lappend unbuilt "$name ($kind, no spare kind or recipe)"
      continue
    }
    set taken {}
    foreach part $parts {
      set best ""
      set best_distance ""
      set index 0
      foreach spare [expr {[dict exists $free $part] ? [dict get $free $part] : {}}] {
        set distance [expr {abs([lindex $spare 1] - $x) + abs([lindex $spare 2] - $y)}]
        if {$distance <= $reach && [lsearch -exact $taken [list $part $index]] < 0
            && ($best eq "" || $distance < $best_distance)} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      if {$best eq ""} {
        break
      }
      lappend taken [list $part $best]
    }
    if {[llength $taken] < [llength $parts]} {
      lappend unbuilt "$name ($kind)"
      continue
    }
    foreach pick [lsort -integer -decreasing -index 1 $taken] {
      lassign $pick part index
      dict set free $part [lreplace [dict get $free $part] $index $index]
      incr used
    }
    incr built
  }
  verdict [expr {[llength $unbuilt] == 0}] "spare replay" \
    "[format {%d of %d cells of %s built from %d spares within %s um, %d left} $built [llength $wanted] [file tail $::env(SPARES_REPLAY)] $used $spares_reach [llength $unbuilt]] [lrange $unbuilt 0 4]"
}

# base layers of a metal-only fix
if {[info exists ::env(SPARES_START)]} {
  set now [dict create]
  foreach inst [$block getInsts] {
    dict set now [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set start [odb::dbDatabase_create]
  odb::read_db $start $::env(SPARES_START)
  set differences {}
  foreach inst [[[$start getChip] getBlock] getInsts] {
    set name [$inst getName]
    set was [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $now $name]} {
      lappend differences "$name removed"
    } elseif {[dict get $now $name] ne $was} {
      lappend differences "$name [dict get $now $name] was $was"
    }
    dict unset now $name
  }
  foreach name [dict keys $now] {
    lappend differences "$name added"
  }
  verdict [expr {[llength $differences] == 0}] "base layers" \
    "[llength $differences] cells added, removed, moved or changed against [file tail $::env(SPARES_START)] [lrange $differences 0 4]"
}

if {$failures > 0} {
  puts "FAIL check_spares: $failures checks failed"
  exit 1
}
puts "PASS check_spares: every check passed"
