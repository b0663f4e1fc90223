# Design of releases 1.2 and 1.3: the fine step's patched RTL, its benches,
# modes, ports and crossings, included by both sign-off configurations.
design = "eco/design.json"

# About 100,000 cells flat: every tool gets four times its usual time.
patience = 4

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties scan_out low and leaves scan_in unread; the flow swaps in scan flops and stitches the chains after the floorplan"

# drivers and loads, as the SDC sets them
[[timing.port]]
name = ["dac_*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Tap copy enable phase. The checker binds into echo_canceller, which only the
# RTL has, so the netlist runs leave it out.
[[extra_bench]]
top = "purslane_lane_tb"
files = ["build/stepfine/src/tb/purslane_lane_tb.sv", "build/stepfine/src/tb/tap_copy_checker.sv"]
plusargs = ["+test=adapt +cases=build/stepfine/src/tests/cases", "+test=resets +seed=3 +cases=build/stepfine/src/tests/cases"]
timescale = "1ns/1ps"

# FIFO pointers return to zero only while the other half is out of traffic.
# The checker binds into async_fifo, which only the RTL has.
[[extra_bench]]
top = "purslane_lane_tb"
files = ["build/stepfine/src/tb/purslane_lane_tb.sv", "build/stepfine/src/tb/fifo_pointer_checker.sv"]
plusargs = ["+test=ring_reset +cases=build/stepfine/src/tests/cases", "+test=resets +seed=4 +cases=build/stepfine/src/tests/cases"]
timescale = "1ns/1ps"

[[coverage.exclude]]
module = "async_fifo"
text = ["default: begin"]
reason = "lane_state has no reset and every next state of its six codes is one of them; the default arm only returns codes 3 and 7, which a power-up value alone can hold, to FREEZE, which the benches that this configuration runs never start it from"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["request_fifo.lane_state[2]", "request_fifo.read_binary[2]", "request_fifo.read_gray", "request_fifo.ring_acknowledge", "request_fifo.ring_busy", "request_fifo.write_binary[2]", "request_fifo.write_gray", "response_fifo.lane_state[2]", "response_fifo.read_binary[2]", "response_fifo.read_gray", "response_fifo.ring_acknowledge", "response_fifo.ring_busy", "response_fifo.write_binary[2]", "response_fifo.write_gray"]
reason = "Gray pointers and the handshake levels of both halves, each from one register into a two-flop synchronizer; synthesis merges the top bit of each binary pointer with its Gray twin"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["clocks.ring_reset_sync.stages.first_stage"]
reason = "asynchronous ring reset pin, taken through both flops of its synchronizer in clk_ring, so the reset asserts and ends two to three clk_ring edges after the pin changes, while the clock runs"

[[crossing]]
scheme = "reset"
from = ["rst_lane_n"]
to = ["clocks.lane_reset_sync.stages.first_stage"]
reason = "asynchronous lane reset pin, taken through both flops of its synchronizer in clk_lane, so the reset asserts and ends two to three clk_lane edges after the pin changes, while the clock runs"

[[crossing]]
scheme = "qualified"
from = ["request_fifo.storage", "response_fifo.storage"]
reason = "FIFO words, written at the write-clock edge that steps the Gray pointer and registered by the reader two read-clock cycles or more after the first synchronizer stage can sample that step, within the same 4,000 ps bound as the pointer"
