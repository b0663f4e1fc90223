include = ["signoff/purslane_lane.limits.toml", "signoff/purslane_lane.power.toml"]
design = "design.json"

# About 100,000 cells flat: every tool gets four times its usual time.
patience = 4

# The flow variant whose results are judged: make eco repairs the base
# variant's final database into variant eco.
[vars]
variant = "eco"

[files]
synth = "build/flow/results/asap7/purslane_lane/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/purslane_lane/$variant/6_final.odb"
gds = "build/flow/results/asap7/purslane_lane/$variant/6_final.gds"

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
files = ["tb/purslane_lane_tb.sv", "tb/tap_copy_checker.sv"]
plusargs = ["+test=adapt", "+test=resets +seed=3"]
timescale = "1ns/1ps"

# FIFO pointers return to zero only while the other half is out of traffic.
# The checker binds into async_fifo, which only the RTL has.
[[extra_bench]]
top = "purslane_lane_tb"
files = ["tb/purslane_lane_tb.sv", "tb/fifo_pointer_checker.sv"]
plusargs = ["+test=ring_reset", "+test=resets +seed=4"]
timescale = "1ns/1ps"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["lane_recovering", "request_fifo.lane_state[2]", "request_fifo.read_gray", "request_fifo.ring_acknowledge", "request_fifo.ring_busy", "request_fifo.write_binary[2]", "request_fifo.write_gray", "response_fifo.lane_state[2]", "response_fifo.read_gray", "response_fifo.ring_acknowledge", "response_fifo.ring_busy", "response_fifo.write_binary[2]", "response_fifo.write_gray"]
reason = "Gray pointers, the handshake levels of both halves and the lane recovery level, each from one register into a two-flop synchronizer; synthesis merges the top bit of each binary write pointer with its Gray twin"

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

# hand-off views, committed under views/ and written again by make handoff
[[rebuilt]]
committed = "views/purslane_lane.lef"
built = "build/handoff/purslane_lane.lef"

[[rebuilt]]
committed = "views/purslane_lane_ss.lib"
built = "build/handoff/purslane_lane_ss.lib"

[[rebuilt]]
committed = "views/purslane_lane_ff.lib"
built = "build/handoff/purslane_lane_ff.lib"

[[rebuilt]]
committed = "views/purslane_lane_ss_early.lib"
built = "build/handoff/purslane_lane_ss_early.lib"

[[rebuilt]]
committed = "views/purslane_lane_ff_early.lib"
built = "build/handoff/purslane_lane_ff_early.lib"

[[rebuilt]]
committed = "views/purslane_lane_scan_ss.lib"
built = "build/handoff/purslane_lane_scan_ss.lib"

[[rebuilt]]
committed = "views/purslane_lane_scan_ss_early.lib"
built = "build/handoff/purslane_lane_scan_ss_early.lib"

[[rebuilt]]
committed = "views/purslane_lane_scan_ff.lib"
built = "build/handoff/purslane_lane_scan_ff.lib"

[[rebuilt]]
committed = "views/purslane_lane_scan_ff_early.lib"
built = "build/handoff/purslane_lane_scan_ff_early.lib"

# faults special to the lane
[[fault]]
patch = "tests/cases/faults/copy_after_enable.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/last_good_without_quality.patch"
fails = "bench"

# The crossings check needs no layout, so this build synthesises the patched
# RTL and writes the linked netlist where the final database would be.
[[fault]]
patch = "tests/cases/faults/binary_write_pointer.patch"
build = "make synth NUM_CORES=3 && cp build/flow/results/asap7/purslane_lane/base/1_synth.odb build/flow/results/asap7/purslane_lane/eco/6_final.odb && cp build/flow/results/asap7/purslane_lane/base/1_2_yosys.v build/flow/results/asap7/purslane_lane/eco/1_2_yosys.v"
fails = "crossings"

# The fine step taken one training update early and one late, counted over
# every update rather than adapting ones only, and with step and step_fine
# one clk_half edge late.
[[fault]]
patch = "tests/cases/faults/fine_at_fourth_update.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/fine_at_sixth_update.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/count_adapting_updates.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/step_one_edge_late.patch"
fails = "bench"

# copy_en and saturation patches kept with their cases
[[fault]]
patch = "tests/cases/copy_phase/copy_without_enable.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/copy_phase/copy_en_other_phase.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/saturation/count_wraps.patch"
fails = "bench"

# The dc_acc patch of tests/cases/saturation predates the tracking stage and
# no longer applies, so this copy fits the current RTL.
[[fault]]
patch = "tests/cases/faults/dc_wraps.patch"
fails = "bench"

# Tap broadcast multicycle widened to 3. With the hold line left at 1 and
# both lines counted in clk_lane (-end), the hold check lands a clk_lane
# cycle after the launching edge and slack fails. With the hold line moved
# to 2 the timer sees a consistent pair, so only the synchronous path report
# can catch it, by holding the setup edge to the clk_half period in which
# copy_en rises once.
[[fault]]
name = "widen_tap_setup"
build = "python3 tests/cases/faults/widen_tap_multicycle.py --setup-only"
fails = "slack"

[[fault]]
name = "widen_tap_multicycle"
build = "python3 tests/cases/faults/widen_tap_multicycle.py"
# The project is over 3 GB, so a fault's copy holds the signed database and
# its parasitics only when they are named here.
needs = ["build/flow/results/asap7/purslane_lane/eco/6_final.odb", "build/flow/results/asap7/purslane_lane/eco/6_final.spef"]
command = "CHECK_ODB=build/flow/results/asap7/purslane_lane/eco/6_final.odb CHECK_SPEF=build/flow/results/asap7/purslane_lane/eco/6_final.spef CHECK_CORNER=SS CHECK_REPORT=build/sync-paths-ss.rst openroad -no_init -no_splash -threads 3 -exit scripts/report_sync_paths.tcl"
says = "FAIL exceptions"

# Spares, each fault caught by make check-spares on a damaged copy of the
# signed database: a spare input left open, and a spare flop clocked from a
# leaf of the clk_qtr tree.
[[fault]]
name = "spare_open_input"
build = "env BAD_SOURCE=build/flow/results/asap7/purslane_lane/eco/6_final.odb BAD_ODB=build/flow/results/asap7/purslane_lane/eco/6_final.odb openroad -no_init -no_splash -exit tests/cases/spares/open_input.tcl"
command = "make check-spares"
says = "FAIL spare inputs"
needs = ["build/flow/results/asap7/purslane_lane/eco/6_final.odb", "build/flow/results/asap7/purslane_lane/eco/scan_chains.json"]

[[fault]]
name = "spare_flop_clocked"
build = "env BAD_SOURCE=build/flow/results/asap7/purslane_lane/eco/6_final.odb BAD_ODB=build/flow/results/asap7/purslane_lane/eco/6_final.odb openroad -no_init -no_splash -exit tests/cases/spares/flop_clocked.tcl"
command = "make check-spares"
says = "FAIL spare clocks"
needs = ["build/flow/results/asap7/purslane_lane/eco/6_final.odb", "build/flow/results/asap7/purslane_lane/eco/scan_chains.json"]
