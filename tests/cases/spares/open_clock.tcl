# Database with the clock pin of one spare flop left open, which the scan
# chain trace must reject as a flop with no clock, since only a clock tied
# through a spare tie cell marks a spare. BAD_SOURCE and BAD_ODB name the two
# files.
read_db $::env(BAD_SOURCE)
set inst [[ord::get_db_block] findInst spare_2_1_0_sdfhx1_1]
if {$inst eq "NULL"} {
  error "open_clock.tcl: no spare_2_1_0_sdfhx1_1"
}
[$inst findITerm CLK] disconnect
puts "spare_2_1_0_sdfhx1_1/CLK disconnected"
write_db $::env(BAD_ODB)
