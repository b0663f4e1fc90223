# Registers and macros on either side of the clk_half and clk_qtr crossing

# The clk_half registers that take the macros' restore bus or send save data
# to the macro input registers, and the clk_qtr side: the macros and their
# input registers. Each set is a dict keyed by database instance.
proc divided_crossing_sets {} {
  set domain_of [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1} {
      dict set domain_of [[sta::sta_to_db_pin $pin] getInst] [get_name [lindex $clocks 0]]
    }
  }
  set macro_cells [get_cells -filter "ref_name==fakeram7_128x64" *]
  set half_side [dict create]
  set quarter_side [dict create]
  foreach pin [get_fanout -from [get_pins -of_objects $macro_cells -filter "direction==output"] -endpoints_only -flat] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[dict exists $domain_of $inst] && [dict get $domain_of $inst] eq "clk_half"} {
      dict set half_side $inst 1
    }
  }
  foreach cell $macro_cells {
    dict set quarter_side [sta::sta_to_db_inst $cell] 1
  }
  set inputs {}
  foreach pin [get_fanin -to [get_pins -of_objects $macro_cells -filter "direction==input"] -startpoints_only -flat] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[dict exists $domain_of $inst] && [dict get $domain_of $inst] eq "clk_qtr"} {
      dict set quarter_side $inst 1
      foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==input"] {
        if {[get_property $input lib_pin_name] ni {CLK SI SE}} {
          lappend inputs $input
        }
      }
    }
  }
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[dict exists $domain_of $inst] && [dict get $domain_of $inst] eq "clk_half"} {
      dict set half_side $inst 1
    }
  }
  if {[dict size $half_side] == 0} {
    error "divided_crossing.tcl: no clk_half register exchanges data with the macros"
  }
  return [list $half_side $quarter_side]
}
