# Probe for runs/eco-route-stop.rst: every non-filler instance with its master, origin and orientation, for
# comparing the base variant's 6_final.odb with the ECO's 5_eco_grt.odb. DB and OUT name the database and the list.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]
foreach other [$block getInsts] {
  set b [$other getBBox]
  set m [$other getMaster]
  if {[$m isFiller]} continue
  if {1} {
    puts $out [format "%s %s %.3f %.3f %s" [$other getName] [$m getName] [expr {[$b xMin]/double($dbu)}] [expr {[$b yMin]/double($dbu)}] [$other getOrient]]
  }
}
close $out
