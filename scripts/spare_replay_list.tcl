# Cells of the fix that make check-spares replays on the spares
#
# The fix is the logic that an ECO of the registers in REPLAY_REGISTERS would
# build again: their input cones back to the next register, macro, clock gate
# or port, less the cells that also feed other logic. Each cell goes into
# REPLAY_LIST as an "added" line.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

proc is_boundary {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC|ICG)} [$master getName]]}]
}

set stream [open $::env(REPLAY_REGISTERS)]
set registers {}
foreach line [split [read $stream] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend registers $line
  }
}
close $stream

# register instances
set starts {}
foreach register $registers {
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {$name eq $register || [string first "$register\$" $name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    puts "FAIL spare replay: register $register matches [llength $found] instances"
    exit 1
  }
  lappend starts [lindex $found 0]
}

# fanout-free input cones
# A cell belongs to the fix when every load of its output is one of the
# registers or a cell of the fix already, so logic that other registers
# share stays in place and is reused.
set inside [dict create]
foreach inst $starts {
  dict set inside [$inst getName] 1
}
proc feeds_only {inst inside} {
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    if {[llength [[$pin getNet] getBTerms]] > 0} {
      return 0
    }
    foreach load [[$pin getNet] getITerms] {
      if {[$load isInputSignal] && ![dict exists $inside [[$load getInst] getName]]} {
        return 0
      }
    }
  }
  return 1
}
set cone [dict create]
set grown 1
while {$grown} {
  set grown 0
  foreach name [dict keys $inside] {
    foreach pin [[$block findInst $name] getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL" || [[$pin getNet] getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach driver [[$pin getNet] getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set inst [$driver getInst]
        if {[is_boundary $inst] || [dict exists $inside [$inst getName]] || ![feeds_only $inst $inside]} {
          continue
        }
        dict set inside [$inst getName] 1
        dict set cone [$inst getName] 1
        set grown 1
      }
    }
  }
}

set stream [open $::env(REPLAY_LIST) w]
foreach name [lsort [dict keys $cone]] {
  puts $stream "added $name"
}
close $stream
puts "spare replay: [dict size $cone] cells in the fanout-free input cones of [llength $starts] registers"
