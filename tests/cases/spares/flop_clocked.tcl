# Database with one spare flop clocked from a leaf of the clk_qtr tree, as a
# fix would clock it but without the fix, which check_spares must reject.
# BAD_SOURCE and BAD_ODB name the two files.
read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set inst [$block findInst spare_6_2_0_sdfhx1_0]
if {$inst eq "NULL"} {
  error "flop_clocked.tcl: no spare_6_2_0_sdfhx1_0"
}
set leaf [$block findInst {registers.host_link\[1\]$_SDFFE_PP0P_}]
if {$leaf eq "NULL"} {
  error "flop_clocked.tcl: no registers.host_link\[1\] flop"
}
set clock [$inst findITerm CLK]
$clock disconnect
$clock connect [[$leaf findITerm CLK] getNet]
puts "spare_6_2_0_sdfhx1_0/CLK on [[[$leaf findITerm CLK] getNet] getName]"
write_db $::env(BAD_ODB)
