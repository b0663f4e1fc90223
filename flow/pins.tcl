# Pins by edge, buses kept together in bit order
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc port_names {block patterns} {
  set names {}
  foreach port [$block getBTerms] {
    set name [$port getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {[llength $names] == 0} {
    error "pins: no port matches $patterns"
  }
  return [lsort -dictionary $names]
}

# west: converters and the lane clock
# clk_lane and rst_lane_n enter at the middle of the edge, beside the divider
# gates and reset synchronizer.
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names [port_names $block {clk_lane rst_lane_n}] \
  -region left:[expr {$middle - 2}]-[expr {$middle + 2}]
set_io_pin_constraint -group -order -pin_names [port_names $block {adc_data*}] -region left:*
set_io_pin_constraint -group -order -pin_names [port_names $block {dac_data* dac_valid}] -region left:*

# east: framer and MAC
set_io_pin_constraint -group -order -pin_names [port_names $block {tx_data* tx_valid}] -region right:*
set_io_pin_constraint -group -order -pin_names [port_names $block {dec_data* dec_valid}] -region right:*
set_io_pin_constraint -group -order -pin_names [port_names $block {burst_*}] -region right:*

# north: register ring
# The ring pins sit east of the north macro row, above the ring node in the
# north-east corner.
set row_east [[odb::dbDoubleProperty_find $block purslane_north_row_east] getValue]
set_io_pin_constraint -pin_names [port_names $block {clk_ring rst_ring_n ring_id* ring_in_* ring_out_*}] \
  -region top:[expr {$row_east + 1}]-*

# south: scan
set_io_pin_constraint -pin_names [port_names $block {scan_*}] -region bottom:*
