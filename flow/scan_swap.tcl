# Scan flop swap and clock gate test enables, after the floorplan

set block [ord::get_db_block]
set db [ord::get_db]

proc scan_port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan swap: port $name is missing"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Follow a net back through buffers and inverters to a port or a tie cell.
proc scan_net_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return "port [$port getName]"
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    set master [[$driver getInst] getMaster]
    set cell [$master getName]
    if {[string match TIE* $cell]} {
      return "tie [$driver getInst]"
    }
    if {![regexp {^(BUF|INV|HB)} $cell]} {
      return "logic [[$driver getInst] getName]"
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return "none"
    }
  }
  return "logic (buffer chain too deep)"
}

set scan_enable [scan_port_net $block scan_en]

# flops
# scan_replace crashes on ASAP7, so the flops are rebuilt here. SDFH keeps
# the polarity of DFFHQN (QN is the inverse of D, or of SI while SE is high),
# so D, CLK and QN move across unchanged.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $cell -> size flavor]} {
    set twin [$db findMaster "SDFH${size}_ASAP7_75t_$flavor"]
    if {$twin eq "NULL"} {
      lappend refused "[$inst getName] ($cell, no SDFH$size)"
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    set location [$inst getLocation]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    foreach pin {D CLK QN} {
      set net [dict get $nets $pin]
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    # A flop without a QN load keeps a net of its own for the chain.
    if {[dict get $nets QN] eq "NULL"} {
      set qn [odb::dbNet_create $block "${name}_scan_q"]
      [$flop findITerm QN] connect $qn
      dict set nets QN $qn
    }
    [$flop findITerm SE] connect $scan_enable
    # SI takes the flop's own QN until the chains are stitched after global
    # placement, so that it pulls no cell together before the order is known.
    [$flop findITerm SI] connect [dict get $nets QN]
    if {$status ne "NONE"} {
      $flop setOrient $orient
      $flop setLocation {*}$location
      $flop setPlacementStatus $status
    }
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $cell]} {
    lappend refused "[$inst getName] ($cell)"
  }
}
if {[llength $refused] > 0} {
  error "scan swap: [llength $refused] registers have no scan twin, for example [lindex $refused 0]"
}

# clock gates
# Gates that synthesis inferred have SE tied low or already on scan_en. The
# divider gates take scan_mode on SE in the RTL and are left as they are.
set opened 0
set kept 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  set source [expr {$net eq "NULL" ? "none" : [scan_net_source $net]}]
  switch -glob -- $source {
    "port scan_en" {
      incr kept
    }
    "port scan_mode" {
      incr kept
    }
    "tie *" -
    "none" {
      if {$net ne "NULL"} {
        $test_pin disconnect
        if {[string match "tie *" $source]} {
          lappend ties $net
        }
      }
      $test_pin connect $scan_enable
      incr opened
    }
    default {
      error "scan swap: clock gate [$inst getName] has SE from $source"
    }
  }
}

# Tie cells left without a load go, with their nets.
set removed 0
foreach net [lsort -unique $ties] {
  set pins [$net getITerms]
  if {[llength $pins] != 1 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set tie [[lindex $pins 0] getInst]
  if {[string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
}

puts "scan swap: $swapped flops to SDFH, $opened clock gates moved to scan_en,\
$kept left on scan_en or scan_mode, $removed tie cells removed"
