# Generic netlist for the fine step ECO's comparison
#
# The RTL as plain gates: processes, flattening and the standard cell-by-cell
# mapping, and none of synthesis's optimizations. Those, and ABC after them,
# merge and share logic across the whole flat netlist, so one change moves
# structure far from it. Here every step is local, and a cone that the patch
# leaves alone has the same structure in both releases.
yosys -import

read_rtlil $::env(STEPFINE_RTLIL)
hierarchy -check -top purslane_lane
yosys proc
flatten
techmap
opt_clean
write_json $::env(STEPFINE_JSON)
