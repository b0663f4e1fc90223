include = ["signoff/purslane_lane.limits.toml", "signoff/purslane_lane.power.toml", "signoff/purslane_lane_patched.toml", "signoff/purslane_lane_stepfine.frozen.toml"]

# Release 1.2: the fine step ECO (make stepfine) on the signed database of
# release 1.1. Synthesis of the patched RTL is the netlist that the layout
# must match.
[files]
synth = "build/flow/results/asap7/purslane_lane/stepfine/1_2_yosys.v"
odb = "build/flow/results/asap7/purslane_lane/stepfine/6_final.odb"
gds = "build/flow/results/asap7/purslane_lane/stepfine/6_final.gds"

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
