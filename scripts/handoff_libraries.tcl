# Library list of the hand-off folder, resolved for a timer
#
# An entry that starts with $ASAP7_KIT/ names a file of the kit, below the
# kit root that the reader gives in the environment variable ASAP7_KIT (the
# asap7 platform folder of OpenROAD-flow-scripts). Any other entry is
# relative to the hand-off folder. A machine path is refused, so that the
# folder is read the same way on every machine.
proc handoff_libraries {directory name} {
  set list [file join $directory $name]
  if {![file isfile $list]} {
    error "$name is missing from the hand-off folder"
  }
  set stream [open $list r]
  set entries [split [string trim [read $stream]] \n]
  close $stream
  set files {}
  set number 0
  foreach entry $entries {
    incr number
    if {[string first {$ASAP7_KIT/} $entry] == 0} {
      if {![info exists ::env(ASAP7_KIT)] || $::env(ASAP7_KIT) eq ""} {
        error "ASAP7_KIT is not set, and $name names the kit's files relative to it"
      }
      set file [file join $::env(ASAP7_KIT) [string range $entry [string length {$ASAP7_KIT/}] end]]
      if {![file isfile $file]} {
        error "$entry of $name is missing below ASAP7_KIT"
      }
    } elseif {[file pathtype $entry] ne "relative"} {
      error "$name line $number names the machine path $entry"
    } else {
      set file [file join $directory $entry]
      if {![file isfile $file]} {
        error "$entry of $name is missing from the hand-off folder"
      }
    }
    lappend files $file
  }
  if {[llength $files] == 0} {
    error "$name names no library"
  }
  return $files
}
