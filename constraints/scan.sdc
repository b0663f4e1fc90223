# Purslane-EC lane, scan shift mode (ps, fF)

# clk_scan
# The tester clocks every flop and macro from the clk_lane pin. scan_mode
# opens both divider gates and turns the ring clock mux to clk_lane, so this
# one clock reaches every domain.
create_clock -name clk_scan -period 10000 [get_ports clk_lane]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 10 [get_clocks clk_scan]

# scan shift
# scan_mode bypasses the dividers and the ring clock, scan_en opens every
# functional clock gate and selects SI at every scan flop.
set_case_analysis 1 [get_ports scan_mode]
# Scan enable high, see above
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so it takes twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# drivers and loads
# The same neighbours as in mode func: a BUFx4 on every input, 4 fF on the
# west converter outputs and 10 fF on the other outputs.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports {dac_data* dac_valid}]
set_load 10 [get_ports {dec_data* dec_valid ring_out_* scan_out*}]

source /opt/signoff/sdc.tcl

# tester ports
# Every data port is driven and sampled by the tester at half the shift
# period, the chains' own ports as well as the functional ones.
set tester [at_mean_arrival clk_scan]
set inputs [get_ports {scan_in* adc_data* tx_* burst_* ring_id* ring_in_*}]
set outputs [get_ports {scan_out* dac_* dec_* ring_out_*}]
set_input_delay {*}$tester -max 5000 $inputs
set_input_delay {*}$tester -min 0 $inputs
set_output_delay {*}$tester -max 5000 $outputs
set_output_delay {*}$tester -min 0 $outputs

# reset pins
# The reset pins are asynchronous in this mode too, and enter through the
# same two-flop synchronizers. The zero input delay only gives the timer an
# arrival to bound.
set_input_delay 0 -clock clk_scan [get_ports {rst_lane_n rst_ring_n}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_lane_n rst_ring_n}]
# Asynchronous reset pins, see above
set_false_path -hold -from [get_ports {rst_lane_n rst_ring_n}]
