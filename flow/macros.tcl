# Snapshot macro pairs in two rows, flush with the north and south core edges
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc plan {block key} {
  return [[odb::dbDoubleProperty_find $block purslane_$key] getValue]
}

# pairs by word
set pairs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {g_pair\\?\[([0-9]+)\\?\]\.u_(active|last_good)\.} [$inst getName] -> word copy]} {
    error "macros: [$inst getName] is no snapshot word"
  }
  dict set pairs $word $copy $inst
}
set words [expr {int([plan $block words])}]
if {[dict size $pairs] != $words} {
  error "macros: [dict size $pairs] macro pairs for $words snapshot words"
}

# rows
# Words 0 up go to the north row, the rest to the south row. Within a pair the
# active macro is mirrored, so both pin edges face the channel between them.
set master [[dict get $pairs 0 active] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set channel [plan $block channel]
set pair_width [expr {2 * $macro_width + $channel}]
set north_pairs [expr {int([plan $block north_pairs])}]
set band_center [plan $block band_center]
set site_width 0.054

for {set word 0} {$word < $words} {incr word} {
  if {$word < $north_pairs} {
    set slot $word
    set count $north_pairs
    set y [expr {$core_top - $macro_height}]
  } else {
    set slot [expr {$word - $north_pairs}]
    set count [expr {$words - $north_pairs}]
    set y $core_bottom
  }
  set row_left [expr {$band_center - $count * $pair_width / 2}]
  set row_left [expr {$core_left + round(($row_left - $core_left) / $site_width) * $site_width}]
  set x [expr {$row_left + $slot * $pair_width}]
  place_macro -macro_name [[dict get $pairs $word active] getName] \
    -location [list $x $y] -orientation MY
  place_macro -macro_name [[dict get $pairs $word last_good] getName] \
    -location [list [expr {$x + $macro_width + $channel}] $y] -orientation R0
}

# channels
# Rows in a 10 um channel would be too short for taps, so the channel is a
# hard placement blockage and carries only the macro pins' wires.
dict for {word pair} $pairs {
  set active [[dict get $pair active] getBBox]
  set last_good [[dict get $pair last_good] getBBox]
  odb::dbBlockage_create $block [$active xMax] [$active yMin] [$last_good xMin] [$active yMax]
  foreach copy {active last_good} {
    [dict get $pair $copy] setPlacementStatus FIRM
  }
}
