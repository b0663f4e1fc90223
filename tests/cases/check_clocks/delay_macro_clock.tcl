# Database with the last active macro's clock pin behind eight buffers, which
# check_clocks must reject. BAD_SOURCE and BAD_ODB name the two files.
read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_active* [$inst getName]]} {
    lappend macros [list [$inst getName] $inst]
  }
}
set macro [lindex [lsort -index 0 $macros] end 1]
set clock_pin [$macro findITerm clk]
set net [$clock_pin getNet]
set box [$clock_pin getBBox]

# The buffers stand at the clock pin, so the delay comes from the cells alone.
for {set index 0} {$index < 8} {incr index} {
  set inst [odb::dbInst_create $block $buffer "macro_clock_delay_$index"]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block "macro_clock_delay_net_$index"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
}
$clock_pin disconnect
$clock_pin connect $net
puts "delayed the clock of [$macro getName] by eight BUFx2"
write_db $::env(BAD_ODB)
