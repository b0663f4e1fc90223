# Purslane-EC lane

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
WORK := $(CURDIR)/build/flow

# DFFHQx4 has no scan twin, and the platform sets DONT_USE_CELLS itself, so
# the whole list goes on ORFS's command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# A trial tap count runs as its own flow variant on a copy of the package.
ifneq ($(TAPS),)
VARIANT := taps$(TAPS)
PACKAGE := $(WORK)/$(VARIANT)/purslane_pkg.sv
else
VARIANT := base
PACKAGE :=
endif

ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE)' PURSLANE_PACKAGE=$(PACKAGE)
RESULTS = $(WORK)/results/asap7/purslane_lane/$(VARIANT)

.PHONY: synth floorplan place place-report cts route final flow handoff flow-ci clean-flow

synth: $(PACKAGE)
	$(ORFS) synth

floorplan: $(PACKAGE)
	$(ORFS) floorplan

# Timing is repaired once more after detailed placement. The report script
# then times the design at both corners and records density and trial-route
# congestion by region.
place: $(PACKAGE)
	$(ORFS) place

# A repair round on the placement with ideal clocks and the region report,
# for judging placement changes. The clock tree starts from 3_place.odb and
# does not use it.
place-report: place
	$(ORFS) place_repair_timing
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_place_report

# The later stages follow ORFS's own order: tree with our hooks and the
# timing repair, global and detailed routing with filler cells, then the
# final report and GDS. A step of our own after the tree repairs hold in
# mode scan and writes 4_cts.odb again, once for each new tree.
cts: place
	$(ORFS) cts
	test $(RESULTS)/4_2_scan_hold.done -nt $(RESULTS)/4_1_cts.odb || { \
	  cp constraints/scan.sdc $(RESULTS)/4_scan.sdc && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan_hold.tcl RUN_LOG_NAME_STEM=4_2_scan_hold && \
	  touch $(RESULTS)/4_2_scan_hold.done; }

route: cts
	$(ORFS) route

# A last stage renames nets that share a name with an instance, which the
# Verilog writer cannot express, and writes the netlist, DEF and SPEF again.
final: route
	$(ORFS) finish
	FINAL_ODB=$(RESULTS)/6_final.odb FINAL_DEF=$(RESULTS)/6_final.def \
	  FINAL_VERILOG=$(RESULTS)/6_final.v FINAL_SPEF=$(RESULTS)/6_final.spef \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/final_names.tcl

flow: final

# Closing ECO on the final database (make final first), as a variant of its
# own. A session in mode scan sizes delay chains for the scan-mode hold
# misses, the ECO session inserts them and repairs slew, setup and hold in
# mode func, and ORFS then finishes the variant from its 6_1_fill.odb. The
# files that sign-off and our checks read from the base variant are copied
# over, so that sign-off can judge the variant with -D variant=eco. The
# stage runs again only when the content of its inputs changes.
ECO := $(WORK)/results/asap7/purslane_lane/eco
ECO_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK) FLOW_VARIANT=eco NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE)' PURSLANE_PACKAGE= ECO_BASE=$(BASE) \
  ECO_SCAN_CHAINS=$(ECO)/eco_scan_chains.tcl
ECO_COPIES := 1_2_yosys.v 1_2_yosys.sdc 2_1_floorplan.odb scan_chains.json 4_scan.sdc
ECO_INPUTS = $(addprefix $(BASE)/,6_final.odb 6_final.sdc 6_final.spef $(ECO_COPIES)) \
  flow/eco.tcl flow/eco_scan.tcl flow/final_names.tcl flow/final_report.tcl flow/config.mk \
  constraints/scan.sdc

.PHONY: eco

eco: final
	$(MAKE) $(ECO)/eco.done

$(ECO)/eco_inputs.sha256: FORCE
	test -f $(BASE)/6_final.odb
	mkdir -p $(ECO)
	sha256sum $(ECO_INPUTS) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO)/eco.done: $(ECO)/eco_inputs.sha256
	rm -f $@
	cp $(addprefix $(BASE)/,$(ECO_COPIES)) $(ECO)/
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_scan.tcl RUN_LOG_NAME_STEM=6_eco_scan
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco
	cp $(BASE)/6_final.sdc $(ECO)/6_1_fill.sdc
	cp $(BASE)/6_final.sdc $(ECO)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds
	FINAL_ODB=$(ECO)/6_final.odb FINAL_DEF=$(ECO)/6_final.def \
	  FINAL_VERILOG=$(ECO)/6_final.v FINAL_SPEF=$(ECO)/6_final.spef \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/final_names.tcl
	touch $@

.PHONY: FORCE
FORCE:

# Hand-off views from the signed database (make eco first): GDS, netlist,
# SPEF, both modes' SDC, the abstract LEF and a Liberty timing view at SS and
# at FF, each corner in an OpenROAD session of its own.
HANDOFF := $(CURDIR)/build/handoff

handoff:
	test -f $(SIGNED)/6_final.odb
	mkdir -p $(HANDOFF)
	grep -v '^set_driving_cell' constraints/func.sdc > $(SIGNED)/handoff_func.sdc
	$(ECO_ORFS) run CORNERS=slow HANDOFF_CORNER=slow HANDOFF_DIR=$(HANDOFF) \
	  RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=7_handoff_slow
	$(ECO_ORFS) run CORNERS=fast HANDOFF_CORNER=fast HANDOFF_DIR=$(HANDOFF) \
	  RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=7_handoff_fast
	cp $(SIGNED)/6_final.gds $(SIGNED)/6_final.v $(SIGNED)/6_final.spef $(HANDOFF)/
	cp constraints/func.sdc constraints/scan.sdc $(HANDOFF)/

# CI stops after global placement, where the hooks have checked the macros,
# the supplies and the constraints. It runs as a variant of its own and
# leaves out the timing- and routability-driven placement passes, which only
# move cells, to stay within its time.
flow-ci: VARIANT = ci
flow-ci:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb SKIP_REPORT_METRICS=1 \
	  GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

$(WORK)/taps%/purslane_pkg.sv: rtl/purslane_pkg.sv
	mkdir -p $(dir $@)
	sed 's/localparam int TAPS = [0-9]*;/localparam int TAPS = $*;/' $< > $@

clean-flow:
	rm -rf $(WORK)/*/asap7/purslane_lane/$(VARIANT)

# ---------------------------------------------------------------------------
# Tests and sign-off
# ---------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/purslane_lane.toml
CI_RESULTS := $(WORK)/results/asap7/purslane_lane/ci
BASE := $(WORK)/results/asap7/purslane_lane/base

# The database that sign-off judges, and that our checks, the picture and
# the hand-off views read: the ECO variant's final database.
SIGNED := $(ECO)

.PHONY: test test-model test-bench test-early test-floorplan test-fourstate test-scan model picture power-sources signoff

# The README's test command. Mutants and coverage run with the bench.
test: test-model test-bench flow-ci test-early test-floorplan test-fourstate

test-model:
	python3 model/test_model.py

test-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/bench

# Constraints and taps on the CI placement, in both modes.
test-early: flow-ci
	signoff run $(SIGNOFF_CONFIG) --early $(CI_RESULTS)/3_3_place_gp.odb

# Floorplan and scan targets on a legalized copy of the CI placement.
test-floorplan: flow-ci
	CI_GP_ODB=$(CI_RESULTS)/3_3_place_gp.odb CI_LEGAL_ODB=$(CI_RESULTS)/ci_legal.odb \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/ci_legalize.tcl
	CHECK_ODB=$(CI_RESULTS)/ci_legal.odb CHECK_FLOORPLAN_ODB=$(CI_RESULTS)/2_1_floorplan.odb \
	  CHECK_CHAINS=$(CI_RESULTS)/scan_chains.json \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/check_placement.tcl

test-fourstate:
	python3 tests/fourstate/run_fourstate.py

# Scan shift through every chain of the detail-placed netlist.
# Scan shift through every chain of the final netlist.
test-scan:
	python3 tests/scan/run_shift.py --odb $(SIGNED)/6_final.odb --chains $(SIGNED)/scan_chains.json

model:
	python3 model/make_cases.py

# Clock-tree, cell and synchronous-path targets that the sign-off command
# does not measure. They read the final database and its parasitics;
# CHECK_ODB and CHECK_SPEF point them at another stage. With CHECK_SPEF empty
# check_clocks estimates the wires from the placement, and CHECK_CLOCK_LAYER
# (M5) then estimates the clock wires as the tree hooks do.
CHECK_ODB ?= $(SIGNED)/6_final.odb
CHECK_FLOORPLAN_ODB ?= $(SIGNED)/2_1_floorplan.odb
CHECK_SPEF ?= $(SIGNED)/6_final.spef
CHECKS := $(CURDIR)/build/checks
OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: check-clocks check-cells report-sync-paths report-sync-paths-ss report-sync-paths-ff test-checks

# Latency and skew at SS, the hold-side skew at the macros again at FF. FF
# runs even when SS fails, and the target fails if either does.
check-clocks:
	status=0; \
	CHECK_ODB=$(CHECK_ODB) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=SS $(OPENROAD) scripts/check_clocks.tcl || status=1; \
	CHECK_ODB=$(CHECK_ODB) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=FF $(OPENROAD) scripts/check_clocks.tcl || status=1; \
	exit $$status

check-cells:
	CHECK_ODB=$(CHECK_ODB) CHECK_FLOORPLAN_ODB=$(CHECK_FLOORPLAN_ODB) $(OPENROAD) scripts/check_cells.tcl

report-sync-paths: report-sync-paths-ss report-sync-paths-ff

report-sync-paths-ss report-sync-paths-ff: report-sync-paths-%:
	CHECK_ODB=$(CHECK_ODB) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=$* \
	  CHECK_REPORT=$(CURDIR)/runs/sync-paths-$*.rst $(OPENROAD) scripts/report_sync_paths.tcl

# Each script must reject its own bad input, on the same database.
test-checks:
	mkdir -p $(CHECKS)
	BAD_SOURCE=$(CHECK_ODB) BAD_ODB=$(CHECKS)/delayed_macro_clock.odb $(OPENROAD) tests/cases/check_clocks/delay_macro_clock.tcl
	CHECK_ODB=$(CHECKS)/delayed_macro_clock.odb $(OPENROAD) scripts/check_clocks.tcl > $(CHECKS)/delayed_macro_clock.log; \
	  test $$? -eq 1 && grep '^FAIL macros' $(CHECKS)/delayed_macro_clock.log
	BAD_SOURCE=$(CHECK_ODB) BAD_ODB=$(CHECKS)/slvt_swapped.odb $(OPENROAD) tests/cases/check_cells/swap_to_slvt.tcl
	CHECK_ODB=$(CHECKS)/slvt_swapped.odb CHECK_FLOORPLAN_ODB=$(CHECK_FLOORPLAN_ODB) $(OPENROAD) scripts/check_cells.tcl \
	  > $(CHECKS)/slvt_swapped.log; test $$? -eq 1 && grep '^FAIL slvt' $(CHECKS)/slvt_swapped.log
	for case in false_path_half_to_lane multicycle_without_enable multicycle_hold_start; do \
	  CHECK_ODB=$(CHECK_ODB) CHECK_SDC=tests/cases/sync_paths/$$case.sdc CHECK_REPORT=$(CHECKS)/$$case.rst \
	    $(OPENROAD) scripts/report_sync_paths.tcl > $(CHECKS)/$$case.log; \
	  test $$? -eq 1 && grep "of $$case.sdc, set_" $(CHECKS)/$$case.log || exit 1; \
	done

# Layout picture of the final database for the run records and the README.
# It needs Debian's xvfb for the GUI's offscreen drawing.
PICTURE ?= runs/route-taps16.png
picture:
	PICTURE_ODB=$(SIGNED)/6_final.odb PICTURE_PNG=$(PICTURE) PICTURE_SUPPLIES=0 \
	  xvfb-run -a openroad -gui -no_splash -exit flow/picture.tcl

# Supply feed points under the chip's bumps, read off the M9 straps.
POWER_TOML ?= signoff/purslane_lane.power.toml
power-sources:
	POWER_ODB=$(SIGNED)/6_final.odb POWER_TOML=$(POWER_TOML) \
	  openroad -no_init -no_splash -exit flow/power_sources.tcl

# The whole sign-off from an empty build folder: the flow to GDS, the closing
# ECO and the feed points, then the command and every own check that stands
# in for a target. Each of them runs even when an earlier one fails, and the
# target fails if any does. Feed points that differ from the committed ones
# replace them before the command runs, and the file must then be
# committed. The own checks' PASS and FAIL lines are gathered into
# runs/own-checks.txt beside the command's runs/signoff.csv.
SIGNOFF_ARGS ?=
OWN_CHECKS := $(CURDIR)/build/own-checks

signoff: eco
	mkdir -p $(OWN_CHECKS)
	$(MAKE) power-sources POWER_TOML=$(OWN_CHECKS)/power.toml
	cmp -s $(OWN_CHECKS)/power.toml signoff/purslane_lane.power.toml || { \
	  cp $(OWN_CHECKS)/power.toml signoff/purslane_lane.power.toml; \
	  echo "signoff/purslane_lane.power.toml changed with the grid: commit it"; }
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	for check in check-clocks check-cells report-sync-paths test-scan; do \
	  $(MAKE) $$check > $(OWN_CHECKS)/$$check.log 2>&1 || { status=1; echo "FAIL $$check"; }; \
	done; \
	{ echo "# Own checks of make signoff on commit $$(git rev-parse --short HEAD), generated by the Makefile"; \
	  grep -h -E '^(PASS|FAIL) |passed, .* failed' $(addprefix $(OWN_CHECKS)/,check-clocks.log check-cells.log report-sync-paths.log test-scan.log); \
	} > runs/own-checks.txt; \
	cat runs/own-checks.txt; \
	exit $$status
