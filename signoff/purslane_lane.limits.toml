# Purslane-EC lane: the specification's limits, flat in ASAP7

kind = "block"
kit = "asap7"

# ceiling, twice the 91,000 cells synthesized at TAPS = 16, the planned size
# corrected after the first synthesis
cells = 182000

[limits]
ir_drop_pct = 3.0

[power]
# every SRAM counted as active
macro_mw = { fakeram7_128x64 = 2.5 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks in mode func
[[timing.clock]]
name = ["clk_lane"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["clk_qtr"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Scan shift, every flop at 100 MHz from the clk_lane pin
[[timing.clock]]
name = ["*"]
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Converters abut the west edge
[[timing.port]]
name = ["adc_*", "dac_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

# Framer and MAC on the east edge
[[timing.port]]
name = ["tx_*", "dec_*", "burst_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Register ring on the north edge
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Tester in scan shift, half the shift period each way
[[timing.port]]
name = ["*"]
modes = ["scan"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Throughput, 16 symbols per clk_lane cycle each way
[[goal]]
figure = "bench_rx_symbols_per_cycle"
min = 16.0

[[goal]]
figure = "bench_tx_symbols_per_cycle"
min = 16.0

# Fixed latencies in clk_lane cycles
[[goal]]
figure = "bench_rx_latency_cycles"
max = 10.0

[[goal]]
figure = "bench_tx_latency_cycles"
max = 4.0

[[goal]]
figure = "bench_adapt_latency_cycles"
max = 8.0

# Outline at RTL freeze: the 2:1 die at 54% starting utilization of the
# frozen netlist (cells at their scan twins' area plus ten macros, about
# 15,660 um2, over a core 2.16 um inside the die), about 30,510 um2
[[goal]]
figure = "die_area_um2"
max = 30600.0
