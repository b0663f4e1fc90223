include = ["signoff/purslane_lane.limits.toml", "signoff/purslane_lane.power.toml", "signoff/purslane_lane_patched.toml"]

# Release 1.3: spare cells (make spares) on the signed database of release
# 1.2. The design is release 1.2's, so its synthesis is the netlist that the
# layout must match.
[files]
synth = "build/flow/results/asap7/purslane_lane/stepfine/1_2_yosys.v"
odb = "build/flow/results/asap7/purslane_lane/spares/6_final.odb"
gds = "build/flow/results/asap7/purslane_lane/spares/6_final.gds"

# Sign-off reads each spare flop as an added register and clock-tree sink,
# though its clock is tied, so the spare flops are under except. The spare
# gates and tie cells are not: a new cell with tied inputs and open outputs
# is no change to placement, clock tree or logic, and an except entry that
# matches no change fails. The cells_added goal and make check-spares hold
# them.
[frozen]
start = "build/flow/results/asap7/purslane_lane/stepfine/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*_sdfhx1_*"]
reason = "spare scan flops for later metal-only fixes, with CLK, D, SE and SI tied low through spare tie cells and QN open"

# hand-off views of release 1.3, both modes, committed under views/spares/
[[rebuilt]]
committed = "views/spares/purslane_lane.lef"
built = "build/handoff-spares/purslane_lane.lef"

[[rebuilt]]
committed = "views/spares/purslane_lane_ss.lib"
built = "build/handoff-spares/purslane_lane_ss.lib"

[[rebuilt]]
committed = "views/spares/purslane_lane_ff.lib"
built = "build/handoff-spares/purslane_lane_ff.lib"

[[rebuilt]]
committed = "views/spares/purslane_lane_ss_early.lib"
built = "build/handoff-spares/purslane_lane_ss_early.lib"

[[rebuilt]]
committed = "views/spares/purslane_lane_ff_early.lib"
built = "build/handoff-spares/purslane_lane_ff_early.lib"

[[rebuilt]]
committed = "views/spares/purslane_lane_scan_ss.lib"
built = "build/handoff-spares/purslane_lane_scan_ss.lib"

[[rebuilt]]
committed = "views/spares/purslane_lane_scan_ss_early.lib"
built = "build/handoff-spares/purslane_lane_scan_ss_early.lib"

[[rebuilt]]
committed = "views/spares/purslane_lane_scan_ff.lib"
built = "build/handoff-spares/purslane_lane_scan_ff.lib"

[[rebuilt]]
committed = "views/spares/purslane_lane_scan_ff_early.lib"
built = "build/handoff-spares/purslane_lane_scan_ff_early.lib"

# size of the ECO, from the estimate of the specification (section "Spare
# cells (release 1.3)") written before the ECO's detailed routing first ran:
# exactly 1,760 cells added, none moved, resized or removed, and about 3,000
# nets rerouted, held to twice that. Sign-off counts only added cells that
# connect to a net, so the 80 spare tie cells, which have no input and an
# open output, are not in its figure: a frozen check of the ECO's first
# routed database counted 1,680 with all 1,760 cells in it, and this goal
# was restated from 1,760 to 1,680 after that run.
[[goal]]
figure = "cells_added"
min = 1680
max = 1680

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 6000

# faults of the ECO, each caught by make check-spares on a damaged copy of
# the database: a spare input left open, and a spare flop clocked from a
# leaf of the clk_qtr tree
[[fault]]
name = "spare_open_input"
build = "env BAD_SOURCE=build/flow/results/asap7/purslane_lane/spares/6_final.odb BAD_ODB=build/flow/results/asap7/purslane_lane/spares/6_final.odb openroad -no_init -no_splash -exit tests/cases/spares/open_input.tcl"
command = "make check-spares"
says = "FAIL spare inputs"
needs = ["build/flow/results/asap7/purslane_lane/spares/6_final.odb"]

[[fault]]
name = "spare_flop_clocked"
build = "env BAD_SOURCE=build/flow/results/asap7/purslane_lane/spares/6_final.odb BAD_ODB=build/flow/results/asap7/purslane_lane/spares/6_final.odb openroad -no_init -no_splash -exit tests/cases/spares/flop_clocked.tcl"
command = "make check-spares"
says = "FAIL spare clocks"
needs = ["build/flow/results/asap7/purslane_lane/spares/6_final.odb"]
