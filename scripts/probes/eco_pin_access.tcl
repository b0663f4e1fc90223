# Probe for runs/eco-route-stop.rst: pin access on the ECO's database with its kept wires, counting the pins
# without a preferred access point. ECO_GRT names 5_eco_grt.odb.
read_db $::env(ECO_GRT)
set block [ord::get_db_block]
set_thread_count 8
set_routing_layers -signal M2-M7
pin_access
set none {}
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wired [expr {[$net getWire] ne "NULL"}]
  foreach pin [$net getITerms] {
    set aps [$pin getPrefAccessPoints]
    if {[llength $aps] == 0} {
      lappend none [list [$net getName] $wired [[$pin getInst] getName]/[[$pin getMTerm] getName] [[[$pin getInst] getMaster] getName]]
    }
  }
}
puts "pins without a preferred access point: [llength $none]"
set masters [dict create]
foreach item $none { dict incr masters [lindex $item 3] }
dict for {master count} $masters { puts "  $master: $count" }
set target [$block findITerm {tail.fetch\[2\].bank_data\[27\]$_DFFE_PP_/SI}]
puts "target SI pref aps: [llength [$target getPrefAccessPoints]]"
