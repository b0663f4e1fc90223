# Database with every RVT logic cell swapped to its SLVT twin, which
# check_cells must reject. BAD_SOURCE and BAD_ODB name the two files.
read_db $::env(BAD_SOURCE)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || ![regexp {^(.*)_ASAP7_75t_R$} [$master getName] -> cell]} {
    continue
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
    continue
  }
  set twin [$db findMaster ${cell}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(BAD_ODB)
