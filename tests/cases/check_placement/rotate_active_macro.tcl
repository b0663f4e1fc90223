# Placed database with its first active macro turned to R0, which
# check_placement must reject. BAD_SOURCE and BAD_ODB name the two files.
read_db $::env(BAD_SOURCE)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [string match *u_active* [$inst getName]]} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus $status
    puts "rotated [$inst getName] to R0"
    break
  }
}
write_db $::env(BAD_ODB)
