# Database with one spare input taken off its tie net, which check_spares
# must reject. BAD_SOURCE and BAD_ODB name the two files.
read_db $::env(BAD_SOURCE)
set inst [[ord::get_db_block] findInst spare_3_1_0_nand2x1_0]
if {$inst eq "NULL"} {
  error "open_input.tcl: no spare_3_1_0_nand2x1_0"
}
[$inst findITerm B] disconnect
puts "spare_3_1_0_nand2x1_0/B disconnected"
write_db $::env(BAD_ODB)
