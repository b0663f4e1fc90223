# Spare flops for the own checks
#
# A spare flop has its clock tied low through a spare tie cell until a fix
# uses it, so it is no clock sink and on no chain. It is told apart by its
# name and by that tie, never by its name alone.
proc spare_clock_tied {inst} {
  if {$inst eq "NULL" || ![string match spare_* [$inst getName]]} {
    return 0
  }
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return 0
  }
  foreach other [[$pin getNet] getITerms] {
    if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
      return [string match spare_*_tie_* [[$other getInst] getName]]
    }
  }
  return 0
}
