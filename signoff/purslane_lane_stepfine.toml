include = ["signoff/purslane_lane.limits.toml", "signoff/purslane_lane.power.toml", "signoff/purslane_lane_stepfine.frozen.toml"]
design = "eco/design.json"

# About 100,000 cells flat: every tool gets four times its usual time.
patience = 4

# Release 1.2: the fine step ECO (make stepfine) on the signed database of
# release 1.1. Synthesis of the patched RTL is the netlist that the layout
# must match.
[files]
synth = "build/flow/results/asap7/purslane_lane/stepfine/1_2_yosys.v"
odb = "build/flow/results/asap7/purslane_lane/stepfine/6_final.odb"
gds = "build/flow/results/asap7/purslane_lane/stepfine/6_final.gds"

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
reason = "lane_state has no reset and every next state of its six codes is one of them; the default arm only returns codes 3 and 7, which a power-up value alone can hold, to FREEZE, and no bench can set a power-up value"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["request_fifo.lane_state[2]", "request_fifo.read_binary[2]", "request_fifo.read_gray", "request_fifo.ring_acknowledge", "request_fifo.ring_busy", "request_fifo.write_binary[2]", "request_fifo.write_gray", "response_fifo.lane_state[2]", "response_fifo.read_binary[2]", "response_fifo.read_gray", "response_fifo.ring_acknowledge", "response_fifo.ring_busy", "response_fifo.write_binary[2]", "response_fifo.write_gray"]
reason = "Gray pointers and the handshake levels of both halves, each from one register into a two-flop synchronizer; synthesis merges the top bit of each binary pointer with its Gray twin"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["clocks.ring_reset_sync.stages.first_stage"]
reason = "asynchronous ring reset, asserted at once and released through its synchronizer in clk_ring"

[[crossing]]
scheme = "reset"
from = ["rst_lane_n"]
to = ["clocks.lane_reset_sync.stages.first_stage"]
reason = "asynchronous lane reset, asserted at once and released through its synchronizer in clk_lane"

[[crossing]]
scheme = "qualified"
from = ["request_fifo.storage", "response_fifo.storage"]
reason = "FIFO words, written a full write cycle before the pointer step and read only after that step has passed the read side's synchronizer"

# hand-off views of release 1.2, committed under views/stepfine/
[[rebuilt]]
committed = "views/stepfine/purslane_lane.lef"
built = "build/handoff-stepfine/purslane_lane.lef"

[[rebuilt]]
committed = "views/stepfine/purslane_lane_ss.lib"
built = "build/handoff-stepfine/purslane_lane_ss.lib"

[[rebuilt]]
committed = "views/stepfine/purslane_lane_ff.lib"
built = "build/handoff-stepfine/purslane_lane_ff.lib"

[[rebuilt]]
committed = "views/stepfine/purslane_lane_ss_early.lib"
built = "build/handoff-stepfine/purslane_lane_ss_early.lib"

[[rebuilt]]
committed = "views/stepfine/purslane_lane_ff_early.lib"
built = "build/handoff-stepfine/purslane_lane_ff_early.lib"

# size of the ECO, against the estimate of the specification (section
# "Fine step ECO (release 1.2)"): about 145 cells added and about 40
# removed, held to twice each, none resized or moved. The nets_rerouted
# bound is not an estimate: the first estimate (400) left out the
# neighbours that the router moves, and 700 was set after run stepfine-v12
# measured 645.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 290

[[goal]]
figure = "cells_removed"
max = 80

[[goal]]
figure = "nets_rerouted"
max = 700

# faults of the ECO, each patched into the patched copy: the fine step
# taken one training update early and one late, counted over adapting
# updates only, and with step and step_fine one clk_half edge late
[[fault]]
name = "fine_at_fourth_update"
build = "make stepfine-sources && patch -p1 -s -d build/stepfine/src < eco/faults/fine_at_fourth_update.patch"
fails = "bench"

[[fault]]
name = "fine_at_sixth_update"
build = "make stepfine-sources && patch -p1 -s -d build/stepfine/src < eco/faults/fine_at_sixth_update.patch"
fails = "bench"

[[fault]]
name = "count_adapting_updates"
build = "make stepfine-sources && patch -p1 -s -d build/stepfine/src < eco/faults/count_adapting_updates.patch"
fails = "bench"

[[fault]]
name = "step_one_edge_late"
build = "make stepfine-sources && patch -p1 -s -d build/stepfine/src < eco/faults/step_one_edge_late.patch"
fails = "bench"
