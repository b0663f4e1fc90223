# Purslane-EC lane on ORFS, ASAP7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)

export DESIGN_NAME = purslane_lane
export DESIGN_NICKNAME = purslane_lane
export PLATFORM = asap7

# The stock metrics reports take several minutes a stage at this size, and
# sign-off makes its own, so they are left out.
export SKIP_REPORT_METRICS = 1

# sources
# The file list is design.json's. A trial with another tap count passes its
# own copy of the package as PURSLANE_PACKAGE and leaves rtl/ untouched.
RTL_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
ifneq ($(PURSLANE_PACKAGE),)
RTL_FILES := $(patsubst $(PROJECT_DIR)/rtl/purslane_pkg.sv,$(PURSLANE_PACKAGE),$(RTL_FILES))
endif
export VERILOG_FILES ?= $(RTL_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export PURSLANE_TAPS := $(shell sed -n 's/.*localparam int TAPS = \([0-9]*\);.*/\1/p' $(firstword $(filter %purslane_pkg.sv,$(VERILOG_FILES))))

# libraries
# LVT comes first, so flops are LVT. SLVT serves the clock tree and the
# slowest paths, and must stay under 35% of the cells.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# The stock full-adder map and ABC inside synth leave the carry chains slow
# at 1 GHz, so both are off and ORFS's own ABC run maps for delay.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CLOCK_GATE_CELL = ICGx2_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 4

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/after_floorplan.tcl
export PURSLANE_SDC = $(SDC_FILE)
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/pins.tcl
export PURSLANE_UTILIZATION = 0.54
export PURSLANE_CHANNEL = 10.044
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_ROWS_HALO_X = 5.022
export MACRO_ROWS_HALO_Y = 2.16
# ORFS clears the MACRO_* settings in later stages, so the spare cells of the
# tree stage read the halo under names of their own.
export PURSLANE_HALO_X = $(MACRO_ROWS_HALO_X)
export PURSLANE_HALO_Y = $(MACRO_ROWS_HALO_Y)
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/check_floorplan.tcl

# placement
export PLACE_DENSITY = 0.62

# electrical repair
# Sign-off reads slew from the extracted wires, which came out up to a third
# above the flow's estimate on the long port nets, so every repair_design
# keeps a margin under the Liberty limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/check_constraints.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/before_resize.tcl

# clock tree
# The tree is built from our own hooks: the divider gates are placed at the
# clk_lane pin first and the macro clock pins join their input registers'
# leaf afterwards. Timing is repaired in the POST hook, once the SDC has been
# read again with the tree in place, so the stock repair is skipped.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/after_clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Clock buffers are SLVT. At 0.63 V an LVT tree from the west pin to the
# east column took the latest clk_lane register to 353.0 ps in run
# route-taps16-closure, and the same tree in SLVT took about 55 ps off every
# clock at the clock tree stage. The gate groups' delay stages are small
# buffers of about 17 ps, so they can be set within 20 ps of the ungated
# registers.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export PURSLANE_CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_SL
# Routing took about 6 ps of hold slack at FF in run route-taps16-review,
# which had 15 ps of margin and 8,926 hold buffers. The closing ECO repairs
# what routing leaves, so the tree's repair keeps only 8 ps.
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 0

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_report.tcl

# closing ECO
# Sign-off times mode scan as well, so the ECO times it in a session of its
# own and mends its hold misses with chains of delay cells, 10 ps beyond zero
# at both corners, since chains sized at 5 ps came out of routing 3.7 ps
# under zero on the request FIFO inputs (run route-taps16-clean). The delay cells go from small to large, and one HB4xp67
# in RVT gives about 40 ps at FF. The HB cells are the kit's hold buffers; its don't-use pattern *xp*_ASAP7* takes them
# out of the flow's own repairs with every fractional-drive cell, for their weak drive. A chain cell drives one pin next
# to it, so weak drive is what it is chosen for. They are placed here past set_dont_use, and their use rests on these
# runs: none of the 187 of run route-taps16-onepass is over the slew limit, all routed with 0 violations, and none sits
# within 7.5 um of the pin where the ECO's routing stops (runs/eco-route-stop.rst). The repair in mode func keeps the flow's
# capacitance margin and half its slew margin, leaves 10 ps of setup for the
# new wires, and mends hold only where the ECO has brought it within 5 ps.
export PURSLANE_SCAN_SDC = $(PROJECT_DIR)/constraints/scan.sdc
export ECO_SCAN_HOLD_MARGIN = 10
export ECO_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export ECO_SLEW_MARGIN = 10
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 5
