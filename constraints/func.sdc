# Purslane-EC lane, functional mode (ps, fF)

proc matching {kind pattern} {
  set found [get_$kind $pattern]
  if {[llength $found] == 0} {
    error "func.sdc: no $kind matches $pattern"
  }
  return $found
}

# clk_lane
create_clock -name clk_lane -period 1000 [get_ports clk_lane]
set_clock_uncertainty -setup 30 [get_clocks clk_lane]
set_clock_uncertainty -hold 10 [get_clocks clk_lane]

# clk_half and clk_qtr
# The divider gates pass every second and every fourth clk_lane edge, so both
# clocks are generated on the gate outputs and keep their edges aligned with
# clk_lane. The gate has no arc from its enable to GCLK, so the latency is
# traced through the clock pin alone.
create_generated_clock -name clk_half -source [get_ports clk_lane] -master_clock clk_lane \
  -edges {1 2 5} [matching pins *half_gate.gate/GCLK]
set_clock_uncertainty -setup 60 [get_clocks clk_half]
set_clock_uncertainty -hold 10 [get_clocks clk_half]

# Generated clock on the divide-by-4 gate output, see above
create_generated_clock -name clk_qtr -source [get_ports clk_lane] -master_clock clk_lane \
  -edges {1 2 9} [matching pins *qtr_gate.gate/GCLK]
set_clock_uncertainty -setup 120 [get_clocks clk_qtr]
set_clock_uncertainty -hold 10 [get_clocks clk_qtr]

# clk_ring
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [get_clocks clk_ring]

# scan off
# Functional mode holds both scan controls low: the divider gates divide,
# the ring clock mux passes clk_ring and every scan flop takes D.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable low, see above
set_case_analysis 0 [get_ports scan_en]

# OpenSTA's check_setup counts the clocks at each register without the case
# analysis, so the clk_lane leg of the ring clock mux is also cut outright.
set_disable_timing -from B1 -to Y [matching cells *ring_mux.select_cell]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so it takes twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# drivers and loads
# Neighbouring blocks drive our inputs through a BUFx4, a middle drive that
# leaves the input slew to our own buffering. The converters abut the west
# edge, so their inputs and a short wire are about 4 fF, while the framer,
# the next ring node and the tester are farther away and load our other
# outputs with about 10 fF of wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports {dac_data* dac_valid}]
set_load 10 [get_ports {dec_data* dec_valid ring_out_* scan_out*}]

source /opt/signoff/sdc.tcl

# west converters
set west [at_mean_arrival clk_lane]
set_input_delay {*}$west -max 350 [get_ports adc_data*]
set_input_delay {*}$west -min 0 [get_ports adc_data*]
set_output_delay {*}$west -max 350 [get_ports {dac_data* dac_valid}]
set_output_delay {*}$west -min 0 [get_ports {dac_data* dac_valid}]

# east framer and MAC
set east [at_mean_arrival clk_lane]
set_input_delay {*}$east -max 450 [get_ports {tx_data* tx_valid burst_*}]
set_input_delay {*}$east -min 0 [get_ports {tx_data* tx_valid burst_*}]
set_output_delay {*}$east -max 450 [get_ports {dec_data* dec_valid}]
set_output_delay {*}$east -min 0 [get_ports {dec_data* dec_valid}]

# north register ring
set north [at_mean_arrival clk_ring]
set_input_delay {*}$north -max 5000 [get_ports {ring_id* ring_in_*}]
set_input_delay {*}$north -min 0 [get_ports {ring_id* ring_in_*}]
set_output_delay {*}$north -max 5000 [get_ports ring_out_*]
set_output_delay {*}$north -min 0 [get_ports ring_out_*]

# reset pins
# rst_lane_n and rst_ring_n are asynchronous and enter through two-flop
# synchronizers, so hold does not apply. The wire to the first stage is kept
# within one clk_lane period, which keeps the minimum reset length as derived.
# The zero input delays only give the timer an arrival to bound.
set_input_delay 0 -clock clk_lane [get_ports rst_lane_n]
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_lane_n rst_ring_n}]
# Asynchronous reset pins, see above
set_false_path -hold -from [get_ports {rst_lane_n rst_ring_n}]

# scan ports
# With scan_en low the chains carry no data, and the tester leaves scan_in
# still. Their ports are bounded like asynchronous pins, which keeps the chain
# heads and tails constrained without tying them to a functional clock.
# The chain of the ring domain always uses index 15, and its ports refer to
# clk_ring so that its tail is no crossing into clk_lane.
set_input_delay 0 -clock clk_lane [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] \
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_output_delay 0 -clock clk_lane [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] \
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay 0 -clock clk_ring [get_ports {scan_in[15]}]
set_output_delay 0 -clock clk_ring [get_ports {scan_out[15]}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*]
# Scan input, see above
set_false_path -hold -from [get_ports scan_in*]
# Scan output, see above
set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out*]
# Scan output hold, see above
set_false_path -hold -to [get_ports scan_out*]

# tap broadcast
# The tap copy registers load only while copy_en is high, in the clk_lane
# cycle that ends on a clk_half edge, so the taps from the clk_half
# accumulators have two clk_lane cycles. Setup is checked at the second
# clk_lane edge after launch and hold at the launching edge. Both multipliers
# count clk_lane cycles (-end), since a hold multiplier counted in clk_half
# puts the hold check a clk_lane cycle before the launching edge.
set tap_copies [matching cells {*canceller.tap_copy* *canceller.tap3_copy*}]
set_multicycle_path 2 -setup -end -from [get_clocks clk_half] -to $tap_copies
# Tap broadcast hold, copy_en as above
set_multicycle_path 1 -hold -end -from [get_clocks clk_half] -to $tap_copies

# ring and lane FIFOs
# The Gray pointers enter two-flop synchronizers in the other clock, and only
# one bit changes per step. The bound keeps their skew under one clk_qtr
# period, so the synchronized pointer is never more than one step stale.
# Only the D pins are named, so the scan path into each first stage stays
# timed in its own clock.
set gray_stages [matching pins {*write_pointer_sync.first_stage*/D *read_pointer_sync.first_stage*/D}]
set_max_delay 4000 -ignore_clock_latency -from [get_clocks {clk_ring clk_qtr}] -to $gray_stages
# Gray pointers, see above
set_false_path -hold -from [get_clocks {clk_ring clk_qtr}] -to $gray_stages

# The reset handshake levels (request, acknowledge, busy) each change once
# per phase and are held until the other side answers through its
# synchronizer. The lane recovery level into the ring node is held from the
# lane reset until both handshakes have ended. The bound keeps their arrival
# within one clk_qtr period.
set handshake_stages [matching pins {*request_sync.first_stage*/D *acknowledge_sync.first_stage*/D *busy_sync.first_stage*/D *lane_recovering_sync.first_stage*/D}]
set_max_delay 4000 -ignore_clock_latency -from [get_clocks {clk_ring clk_qtr}] -to $handshake_stages
# Reset handshake, see above
set_false_path -hold -from [get_clocks {clk_ring clk_qtr}] -to $handshake_stages

# A FIFO word is written at the write-clock edge that steps its Gray
# pointer. The reader registers it two read-clock cycles or more after the
# first synchronizer stage can first sample that step, which is at least
# 8 ns in clk_qtr, so a word path within the same 4,000 ps bound has settled.
# Each FIFO's words are bounded only into the reading clock, so the scan path
# between words stays timed in the writing clock.
set request_words [matching cells *request_fifo.storage*]
set_max_delay 4000 -ignore_clock_latency -from $request_words -to [get_clocks clk_qtr]
# Request FIFO words, see above
set_false_path -hold -from $request_words -to [get_clocks clk_qtr]
set response_words [matching cells *response_fifo.storage*]
set_max_delay 4000 -ignore_clock_latency -from $response_words -to [get_clocks clk_ring]
# Response FIFO words, see above
set_false_path -hold -from $response_words -to [get_clocks clk_ring]
