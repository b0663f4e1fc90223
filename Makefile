# Purslane-EC lane

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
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

# The later stages follow ORFS's own order: tree with our hooks, the timing
# repair and the spare cells of the specification's plan, global and
# detailed routing with filler cells, then the final report and GDS. A step of our own after the tree repairs hold in
# mode scan and writes 4_cts.odb again, once for each new tree.
cts: place
	python3 flow/spares_plan.py doc/specification.rst > $(RESULTS)/spares_plan.tcl.new
	cmp -s $(RESULTS)/spares_plan.tcl.new $(RESULTS)/spares_plan.tcl && rm $(RESULTS)/spares_plan.tcl.new || \
	  mv $(RESULTS)/spares_plan.tcl.new $(RESULTS)/spares_plan.tcl
	$(ORFS) cts SPARES_PLAN=$(RESULTS)/spares_plan.tcl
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
# misses, the ECO session inserts them, repairs slew, setup and hold in
# mode func and routes globally, a second session repairs setup and hold
# again on the global routes, and a session of its own routes in detail,
# started again with the net's wires off when the router stops on a pin
# without an access point. ORFS then finishes the variant from its
# 6_1_fill.odb. The
# files that sign-off and our checks read from the base variant are copied
# over, so that sign-off can judge the variant with -D variant=eco. The
# stage runs again only when the content of its inputs changes.
ECO := $(WORK)/results/asap7/purslane_lane/eco
ECO_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK) FLOW_VARIANT=eco NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE)' PURSLANE_PACKAGE= ECO_BASE=$(BASE) \
  ECO_SCAN_CHAINS=$(ECO)/eco_scan_chains.tcl
ECO_COPIES := 1_2_yosys.v 1_2_yosys.sdc 2_1_floorplan.odb scan_chains.json 4_scan.sdc
ECO_INPUTS = $(addprefix $(BASE)/,6_final.odb 6_final.sdc 6_final.spef spares_plan.tcl $(ECO_COPIES)) \
  flow/eco.tcl flow/eco_edit.tcl flow/eco_repair.tcl flow/divided_crossing.tcl flow/spare_tiles.tcl flow/eco_scan.tcl flow/eco_route.tcl flow/scan_libraries.tcl flow/final_names.tcl flow/final_report.tcl flow/config.mk \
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
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_eco_repair
	rm -f $(ECO)/eco_clear_nets.txt && touch $(ECO)/eco_clear_nets.txt
	for attempt in 1 2 3 4; do \
	  named=$$(wc -l < $(ECO)/eco_clear_nets.txt); \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route_$$attempt && break; \
	  test $$attempt -lt 4 && test $$(wc -l < $(ECO)/eco_clear_nets.txt) -gt $$named || exit 1; \
	done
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
# SPEF, each mode's SDC at SS and at FF with the port budgets resolved to
# numbers, the abstract LEF, and a late and an early Liberty view of each
# mode at SS and at FF. Each mode and corner is an OpenROAD session of its
# own, first for the SDC and that mode's timing report, then for the
# Liberty model. Sign-off compares the LEF and the views of mode func with
# the committed ones under views/, so make signoff builds them before the
# command. The IR and crossing reports come after, from the sign-off run in
# SIGNOFF_OUT, which must have judged this same database (make handoff).
#
# Every file that these targets and the own checks read or write is a
# variable, with the signed database's as the default, so that another database is
# handled with SIGNED, HANDOFF, SIGNOFF_OUT, SCAN_TABLE, HANDOFF_EXCERPT,
# OWN_CHECKS_FILE, SYNC_PATHS_SS and SYNC_PATHS_FF of its own. The ORFS
# sessions run as the flow variant of the signed folder's name, and the
# scratch folders take that name too.
HANDOFF ?= $(CURDIR)/build/handoff
SIGNOFF_OUT ?= build/signoff/purslane_lane
SCAN_TABLE ?= runs/scan-chains.rst
HANDOFF_EXCERPT ?= runs/handoff-wrapper.txt
HANDOFF_VARIANT ?= $(notdir $(SIGNED))
ASAP7_KIT ?= $(FLOW_HOME)/platforms/asap7
HANDOFF_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK) FLOW_VARIANT=$(HANDOFF_VARIANT) NUM_CORES=$(NUM_CORES) PURSLANE_PACKAGE= \
  HANDOFF_SIGNED=$(SIGNED) HANDOFF_DIR=$(HANDOFF)
repository = $(patsubst $(CURDIR)/%,%,$(abspath $(1)))

.PHONY: handoff-views handoff-check scan-table

handoff-views:
	test -f $(SIGNED)/6_final.odb
	mkdir -p $(HANDOFF)/reports
	for mode in func scan; do for corner in slow fast; do \
	  $(HANDOFF_ORFS) run CORNERS=$$corner HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode \
	    HANDOFF_MODE_SDC=$(CURDIR)/constraints/$$mode.sdc RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl \
	    RUN_LOG_NAME_STEM=7_handoff_sdc_$${mode}_$$corner || exit 1; \
	done; done
	for mode in func scan; do for corner in slow fast; do tag=$$(echo $$corner | sed 's/slow/ss/; s/fast/ff/'); \
	  grep -v '^set_driving_cell' $(HANDOFF)/purslane_lane_$${mode}_$$tag.sdc > $(HANDOFF)/reports/model_$${mode}_$$tag.sdc && \
	  $(HANDOFF_ORFS) run CORNERS=$$corner HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode \
	    HANDOFF_MODEL_SDC=$(HANDOFF)/reports/model_$${mode}_$$tag.sdc RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl \
	    RUN_LOG_NAME_STEM=7_handoff_$${mode}_$$corner || exit 1; \
	  $(MAKE) --no-print-directory handoff-bound MODE=$$mode TAG=$$tag || exit 1; \
	done; done
	cp $(SIGNED)/6_final.gds $(SIGNED)/6_final.v $(SIGNED)/6_final.spef $(HANDOFF)/

# The two Liberty views of one mode (MODE) at one corner (TAG) from
# write_timing_model's model: the late view for setup and the early view for
# hold, whose port arcs flow/handoff_bound.py moves until the wrapper reads
# each port's flat slack in that mode less 0.5 ps. Each pass times the views
# under the wrapper with the clocks, port delays, drivers, loads and derates
# of the mode's hand-off SDC; the second pass mends what the first left. The
# views of mode func keep the names of earlier releases, without the mode.
MODE ?= func
VIEW = $(subst _func_,_,purslane_lane_$(MODE)_$(TAG))
BOUND = python3 flow/handoff_bound.py --flat $(HANDOFF)/reports/purslane_lane_$(MODE)_$(TAG).ports.tsv \
  --sdc $(HANDOFF)/purslane_lane_$(MODE)_$(TAG).sdc \
  --header "/* Generated by flow/handoff.tcl and flow/handoff_bound.py (make handoff-views) from the signed database, mode $(MODE) at $$(echo $(TAG) | tr a-z A-Z){view}; do not edit. */"
MEASURE = $(READBACK) READBACK_MODE=$(MODE) READBACK_CORNER=$(TAG) $(OPENROAD) scripts/handoff_wrapper.tcl
VIEWS = $(HANDOFF)/reports/$(VIEW)

.PHONY: handoff-bound
handoff-bound:
	READBACK_LIBRARY=$(VIEWS).model.lib READBACK_EARLY=none READBACK_VIEW_TSV=$(VIEWS).view0.tsv \
	  $(MEASURE) > $(VIEWS).measure0.log
	$(BOUND) --library $(VIEWS).model.lib --view $(VIEWS).view0.tsv \
	  --output $(VIEWS).pass1.lib --early-output $(VIEWS)_early.pass1.lib --table $(VIEWS).bound1.tsv
	READBACK_LIBRARY=$(VIEWS).pass1.lib READBACK_EARLY=$(VIEWS)_early.pass1.lib READBACK_VIEW_TSV=$(VIEWS).view1.tsv \
	  $(MEASURE) > $(VIEWS).measure1.log
	$(BOUND) --library $(VIEWS).pass1.lib --early $(VIEWS)_early.pass1.lib --view $(VIEWS).view1.tsv \
	  --output $(HANDOFF)/$(VIEW).lib --early-output $(HANDOFF)/$(VIEW)_early.lib \
	  --table $(VIEWS).bound2.tsv

handoff: handoff-views
	$(MAKE) handoff-reports

.PHONY: handoff-reports
handoff-reports:
	test -f $(SIGNOFF_OUT)/report.json || { \
	  echo "FAIL sign-off reports: $(call repository,$(SIGNOFF_OUT))/report.json is missing"; exit 1; }
	grep -q $$(sha256sum $(SIGNED)/6_final.odb | cut -c1-64) $(SIGNOFF_OUT)/report.json || { \
	  echo "FAIL sign-off reports: $(call repository,$(SIGNOFF_OUT))/report.json did not judge $(call repository,$(SIGNED))/6_final.odb"; \
	  exit 1; }
	cp $(SIGNOFF_OUT)/report.json $(HANDOFF)/reports/signoff_report.json
	cp $(SIGNOFF_OUT)/ir/VDD.log $(SIGNOFF_OUT)/ir/VSS.log $(SIGNOFF_OUT)/crossings/crossings.tsv $(HANDOFF)/reports/
	tail -n +2 $(SIGNOFF_OUT)/ir/VDD.voltage.csv | sort -t, -k6,6g | head -20 > $(HANDOFF)/reports/VDD_lowest.csv
	tail -n +2 $(SIGNOFF_OUT)/ir/VSS.voltage.csv | sort -t, -k6,6gr | head -20 > $(HANDOFF)/reports/VSS_highest.csv
	cp $(POWER_TOML) $(HANDOFF)/reports/feed_points.toml
	@echo "PASS sign-off reports: those of $(call repository,$(SIGNOFF_OUT)), which judged $(call repository,$(SIGNED))/6_final.odb, copied beside the views"

# Scan chain table of the signed database for the test team and the
# integration notes, traced by scripts/scan_chain_table.tcl. make test-scan
# holds the database to it, so it is written again and committed whenever
# the chains change.
scan-table:
	CHECK_ODB=$(SIGNED)/6_final.odb SCAN_TABLE=$(SCAN_TABLE) SCAN_TABLE_WRITE=1 $(OPENROAD) scripts/scan_chain_table.tcl

# Read-back of the hand-off views (make handoff first), on a copy of the
# hand-off folder alone outside the build tree, with the kit root given as
# ASAP7_KIT. OpenSTA times each mode's SDC on the hand-off netlist and SPEF
# and compares every port's slack with the signed session, and its worst
# setup at SS and hold at FF with the same mode's figure in the sign-off
# report that make handoff copied (mode scan with the copies of the
# sequential libraries in the folder's libraries/). OpenROAD links the LEF
# and the late and early Liberty views of each mode and corner under the
# wrapper top of tests/cases/handoff and compares each port group's setup
# and hold slack with the flat block in that mode: kinder fails, more than
# 10 ps more pessimistic is listed, and a scan port without an arc fails,
# except in mode func on a chain of clk_half or clk_qtr in the scan chain
# table. The wrapper of mode func runs again with the neighbours' clock edge
# at the balance target and with SLOW_CLOCK_DRIVER on clk_lane, against the
# flat block timed the same way in the read-back of mode func. Every
# read-back runs and prints its verdict, each bad input must fail with its
# own error, and the target fails if any of them fails. The wrapper tables
# go into HANDOFF_EXCERPT.
STA := sta -no_init -no_splash -threads $(NUM_CORES) -exit
SIGNOFF_PS = python3 scripts/signoff_slack.py $(HANDOFF)/reports/signoff_report.json $(1) $(2) $(3)
SLOW_CLOCK_DRIVER ?= BUFx2_ASAP7_75t_R
HANDOFF_COPY ?= /tmp/purslane_handoff_check/$(notdir $(HANDOFF))
READBACK = HANDOFF_DIR=$(HANDOFF) ASAP7_KIT=$(ASAP7_KIT)
COPY_READBACK = env HANDOFF_DIR=$(HANDOFF_COPY)/handoff ASAP7_KIT=$(ASAP7_KIT) READBACK_SCAN_TABLE=$(SCAN_TABLE)
CHECK_RUN = python3 scripts/own_check.py
LOGS = $(HANDOFF)/reports

handoff-check:
	test -f $(HANDOFF)/purslane_lane_func_ss.sdc
	rm -rf $(HANDOFF_COPY) && mkdir -p $(HANDOFF_COPY) && cp -r $(HANDOFF) $(HANDOFF_COPY)/handoff
	status=0; \
	for mode in func scan; do \
	  setup=$$($(call SIGNOFF_PS,setup,$$mode,SS)) || { status=1; echo "FAIL sign-off report: no setup of mode $$mode at SS"; }; \
	  hold=$$($(call SIGNOFF_PS,hold,$$mode,FF)) || { status=1; echo "FAIL sign-off report: no hold of mode $$mode at FF"; }; \
	  conditions=""; \
	  for tag in ss ff; do \
	    test $$mode = func && conditions="READBACK_DRIVER=$(SLOW_CLOCK_DRIVER) \
	      READBACK_DRIVER_TSV=$(LOGS)/purslane_lane_func_$$tag.driver.ports.tsv \
	      READBACK_TARGET_TSV=$(LOGS)/purslane_lane_func_$$tag.target.ports.tsv"; \
	    $(CHECK_RUN) --name "readback $$mode $$tag" --log $(LOGS)/readback_$${mode}_$$tag.log -- \
	      $(COPY_READBACK) READBACK_MODE=$$mode READBACK_CORNER=$$tag READBACK_SIGNOFF_SETUP=$$(test $$tag = ss && echo $$setup) \
	      READBACK_SIGNOFF_HOLD=$$(test $$tag = ff && echo $$hold) $$conditions $(STA) scripts/handoff_readback.tcl || status=1; \
	  done; \
	done; \
	for tag in ss ff; do \
	  $(CHECK_RUN) --name "wrapper $$tag" --log $(LOGS)/wrapper_$$tag.log -- \
	    $(COPY_READBACK) READBACK_CORNER=$$tag $(OPENROAD) scripts/handoff_wrapper.tcl || status=1; \
	  $(CHECK_RUN) --name "wrapper $$tag at the balance target" --log $(LOGS)/wrapper_$${tag}_target.log -- \
	    $(COPY_READBACK) READBACK_CORNER=$$tag READBACK_CONDITION=target \
	    READBACK_FLAT=$(LOGS)/purslane_lane_func_$$tag.target.ports.tsv $(OPENROAD) scripts/handoff_wrapper.tcl || status=1; \
	  $(CHECK_RUN) --name "wrapper $$tag with $(SLOW_CLOCK_DRIVER) on clk_lane" --log $(LOGS)/wrapper_$${tag}_driver.log -- \
	    $(COPY_READBACK) READBACK_CORNER=$$tag READBACK_CONDITION=driver READBACK_DRIVER=$(SLOW_CLOCK_DRIVER) \
	    READBACK_FLAT=$(LOGS)/purslane_lane_func_$$tag.driver.ports.tsv $(OPENROAD) scripts/handoff_wrapper.tcl || status=1; \
	  $(CHECK_RUN) --name "wrapper scan $$tag" --log $(LOGS)/wrapper_scan_$$tag.log -- \
	    $(COPY_READBACK) READBACK_MODE=scan READBACK_CORNER=$$tag $(OPENROAD) scripts/handoff_wrapper.tcl || status=1; \
	done; \
	$(CHECK_RUN) --name "bad input readback_port_edge" --fails '^FAIL ports func SS: ' --log $(LOGS)/readback_port_edge.log -- \
	  $(COPY_READBACK) READBACK_MODE=func READBACK_CORNER=ss READBACK_SDC=constraints/func.sdc \
	  $(STA) scripts/handoff_readback.tcl || status=1; \
	$(CHECK_RUN) --name "bad input wrapper_missing_port" --fails '^FAIL wrapper: ' --log $(LOGS)/wrapper_missing_port.log -- \
	  $(COPY_READBACK) READBACK_CORNER=ss READBACK_WRAPPER=tests/cases/handoff/missing_port_wrapper.v \
	  $(OPENROAD) scripts/handoff_wrapper.tcl || status=1; \
	$(CHECK_RUN) --name "bad input wrapper_model_ff" --fails '^FAIL \S+ (setup|hold): view .* kinder$$' \
	  --log $(LOGS)/wrapper_model_ff.log -- \
	  $(COPY_READBACK) READBACK_CORNER=ff READBACK_LIBRARY=$(HANDOFF_COPY)/handoff/reports/purslane_lane_ff.model.lib \
	  READBACK_EARLY=none $(OPENROAD) scripts/handoff_wrapper.tcl || status=1; \
	$(CHECK_RUN) --name "bad input wrapper_scan_model_ss" --fails '^FAIL \S+ (setup|hold): view .* kinder$$' \
	  --log $(LOGS)/wrapper_scan_model_ss.log -- \
	  $(COPY_READBACK) READBACK_MODE=scan READBACK_CORNER=ss \
	  READBACK_LIBRARY=$(HANDOFF_COPY)/handoff/reports/purslane_lane_scan_ss.model.lib \
	  READBACK_EARLY=none $(OPENROAD) scripts/handoff_wrapper.tcl || status=1; \
	$(CHECK_RUN) --step --name "scan view without a scan_in arc" --log $(LOGS)/scan_arc_dropped.log -- \
	  python3 tests/cases/handoff/drop_scan_arc.py $(SCAN_TABLE) \
	  $(HANDOFF_COPY)/handoff/purslane_lane_scan_ff.lib $(HANDOFF_COPY)/handoff/purslane_lane_scan_ff_early.lib \
	  $(HANDOFF_COPY)/scan_arc_dropped_ff.lib $(HANDOFF_COPY)/scan_arc_dropped_ff_early.lib || status=1; \
	$(CHECK_RUN) --name "bad input wrapper_scan_missing_arc" \
	  --fails '^FAIL scan_in\* setup: scan_in\[[0-9]+\] of a clk_(half|qtr) chain has no arc in the view of mode scan' \
	  --log $(LOGS)/wrapper_scan_missing_arc.log -- \
	  $(COPY_READBACK) READBACK_MODE=scan READBACK_CORNER=ff READBACK_LIBRARY=$(HANDOFF_COPY)/scan_arc_dropped_ff.lib \
	  READBACK_EARLY=$(HANDOFF_COPY)/scan_arc_dropped_ff_early.lib $(OPENROAD) scripts/handoff_wrapper.tcl || status=1; \
	$(CHECK_RUN) --step --name "wrong scan chain table" --log $(LOGS)/scan_chains_wrong.log -- \
	  python3 tests/scan/wrong_table.py $(SCAN_TABLE) $(LOGS)/scan_chains_wrong.rst || status=1; \
	$(CHECK_RUN) --name "bad input wrapper_wrong_chains" \
	  --fails '^FAIL scan_(in|out)\* setup: scan_\w+\[[0-9]+\] of a clk_(lane|ring) chain has no arc' \
	  --log $(LOGS)/wrapper_wrong_chains.log -- \
	  $(COPY_READBACK) READBACK_CORNER=ss READBACK_SCAN_TABLE=$(LOGS)/scan_chains_wrong.rst \
	  $(OPENROAD) scripts/handoff_wrapper.tcl || status=1; \
	$(CHECK_RUN) --name "bad input readback_without_kit" --fails '^FAIL libraries: ASAP7_KIT is not set' \
	  --log $(LOGS)/readback_without_kit.log -- \
	  env -u ASAP7_KIT HANDOFF_DIR=$(HANDOFF_COPY)/handoff READBACK_MODE=func READBACK_CORNER=ss \
	  $(STA) scripts/handoff_readback.tcl || status=1; \
	rm -rf $(HANDOFF_COPY)/handoff/libraries; \
	$(CHECK_RUN) --name "bad input readback_without_libraries" \
	  --fails '^FAIL libraries: libraries/scan_\S+ of purslane_lane_scan_ff.libs is missing from the hand-off folder' \
	  --log $(LOGS)/readback_without_libraries.log -- \
	  $(COPY_READBACK) READBACK_MODE=scan READBACK_CORNER=ff $(STA) scripts/handoff_readback.tcl || status=1; \
	rm -rf $(HANDOFF_COPY); \
	mkdir -p $(dir $(HANDOFF_EXCERPT)); \
	{ echo "# Generated by make handoff-check from the wrapper read-backs (scripts/handoff_wrapper.tcl) of the hand-off"; \
	  echo "# folder $(call repository,$(HANDOFF)), written from $(call repository,$(SIGNED))/6_final.odb; do not edit."; \
	  for tag in ss ff; do for run in wrapper_$$tag wrapper_$${tag}_target wrapper_$${tag}_driver wrapper_scan_$$tag; do \
	    echo; awk '/^(port delays counted|[^ ]+ drives clk_lane|port budgets)/ { shown = 1 } shown { print } /^wrapper / { shown = 0 }' \
	      $(LOGS)/$$run.log; \
	  done; done; } > $(HANDOFF_EXCERPT); \
	exit $$status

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

.PHONY: test test-model test-bench test-early test-floorplan test-fourstate test-powerup test-scan model picture power-sources signoff

# The README's test command. Mutants and coverage run with the bench.
test: test-model test-bench flow-ci test-early test-floorplan test-fourstate test-powerup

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

# Power-up and an early lane reset from random start states
test-powerup:
	python3 tests/powerup/run_powerup.py

# Scan chains of the final netlist: each chain's domain, length and output
# traced in the database against the scan chain table, then a shift through
# every chain whose scan_out must follow the table.
SCAN_WORK ?= $(CURDIR)/build/scan/$(notdir $(SIGNED))
test-scan:
	status=0; \
	CHECK_ODB=$(SIGNED)/6_final.odb SCAN_TABLE=$(SCAN_TABLE) $(OPENROAD) scripts/scan_chain_table.tcl || status=1; \
	python3 tests/scan/run_shift.py --odb $(SIGNED)/6_final.odb --chains $(SIGNED)/scan_chains.json \
	  --table $(SCAN_TABLE) --work $(SCAN_WORK) || status=1; \
	exit $$status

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
CHECKS ?= $(CURDIR)/build/checks/$(notdir $(SIGNED))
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

SYNC_PATHS_SS ?= runs/sync-paths-ss.rst
SYNC_PATHS_FF ?= runs/sync-paths-ff.rst
sync_report = $(if $(filter ss,$(1)),$(SYNC_PATHS_SS),$(SYNC_PATHS_FF))

report-sync-paths-ss report-sync-paths-ff: report-sync-paths-%:
	mkdir -p $(dir $(call sync_report,$*))
	CHECK_ODB=$(CHECK_ODB) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=$* \
	  CHECK_REPORT=$(abspath $(call sync_report,$*)) $(OPENROAD) scripts/report_sync_paths.tcl

# Each script must reject its own bad input, on the same database, and the
# own-check file must show a check that crashes (check-cells on a truncated
# copy of the database) and a bad-input test that passes. Every test runs
# and prints its verdict, and the target fails if any of them fails.
test-checks:
	mkdir -p $(CHECKS)
	status=0; \
	$(CHECK_RUN) --step --name "delayed macro clock" --log $(CHECKS)/delay_macro_clock.log -- \
	  env BAD_SOURCE=$(CHECK_ODB) BAD_ODB=$(CHECKS)/delayed_macro_clock.odb \
	  $(OPENROAD) tests/cases/check_clocks/delay_macro_clock.tcl || status=1; \
	$(CHECK_RUN) --name "bad input delayed_macro_clock" --fails '^FAIL macros' --log $(CHECKS)/delayed_macro_clock.log -- \
	  env CHECK_ODB=$(CHECKS)/delayed_macro_clock.odb $(OPENROAD) scripts/check_clocks.tcl || status=1; \
	$(CHECK_RUN) --step --name "SLVT swap" --log $(CHECKS)/swap_to_slvt.log -- \
	  env BAD_SOURCE=$(CHECK_ODB) BAD_ODB=$(CHECKS)/slvt_swapped.odb $(OPENROAD) tests/cases/check_cells/swap_to_slvt.tcl || status=1; \
	$(CHECK_RUN) --name "bad input slvt_swapped" --fails '^FAIL slvt' --log $(CHECKS)/slvt_swapped.log -- \
	  env CHECK_ODB=$(CHECKS)/slvt_swapped.odb CHECK_FLOORPLAN_ODB=$(CHECK_FLOORPLAN_ODB) \
	  $(OPENROAD) scripts/check_cells.tcl || status=1; \
	for case in false_path_half_to_lane multicycle_without_enable multicycle_hold_start multicycle_widened; do \
	  $(CHECK_RUN) --name "bad input $$case" --fails "of $$case.sdc, set_" --log $(CHECKS)/$$case.log -- \
	    env CHECK_ODB=$(CHECK_ODB) CHECK_SDC=tests/cases/sync_paths/$$case.sdc CHECK_REPORT=$(CHECKS)/$$case.rst \
	    $(OPENROAD) scripts/report_sync_paths.tcl || status=1; \
	done; \
	$(CHECK_RUN) --step --name "wrong scan chain table" --log $(CHECKS)/wrong_table.log -- \
	  python3 tests/scan/wrong_table.py $(SCAN_TABLE) $(CHECKS)/scan_chains_wrong.rst || status=1; \
	$(CHECK_RUN) --name "bad input scan_chains_wrong, traced" \
	  --fails '^FAIL chain [0-9]+ domain: ' --fails '^FAIL chain [0-9]+ length: ' --fails '^FAIL chain [0-9]+ output: ' \
	  --log $(CHECKS)/scan_chains_wrong.log -- \
	  env CHECK_ODB=$(SIGNED)/6_final.odb SCAN_TABLE=$(CHECKS)/scan_chains_wrong.rst \
	  $(OPENROAD) scripts/scan_chain_table.tcl || status=1; \
	$(CHECK_RUN) --name "bad input scan_chains_wrong, shifted" --fails '^FAIL shift chain [0-9]+: ' \
	  --log $(CHECKS)/scan_shift_wrong.log -- \
	  python3 tests/scan/run_shift.py --odb $(SIGNED)/6_final.odb --chains $(SIGNED)/scan_chains.json \
	    --table $(CHECKS)/scan_chains_wrong.rst --work $(CHECKS)/shift || status=1; \
	head -c 2000000 $(CHECK_ODB) > $(CHECKS)/truncated.odb; \
	cp $(OWN_CHECKS_FILE) $(CHECKS)/own-checks-copy.txt 2>/dev/null || : > $(CHECKS)/own-checks-copy.txt; \
	committed=$$(cat $(OWN_CHECKS_FILE) 2>/dev/null | sha256sum); \
	$(MAKE) --no-print-directory own-checks OWN_CHECK_TARGETS=check-cells CHECK_ODB=$(CHECKS)/truncated.odb \
	  OWN_CHECKS_FILE=$(CHECKS)/own-checks-copy.txt OWN_CHECKS_LOGS=$(CHECKS)/own-checks-crash \
	  > $(CHECKS)/own_checks_crash.log 2>&1 && crashed=0 || crashed=1; \
	$(CHECK_RUN) --name "bad input unchanged database" --fails '^FAIL slvt' --file $(CHECKS)/own-checks-copy.txt \
	  --log $(CHECKS)/unchanged_database.log -- \
	  env CHECK_ODB=$(CHECK_ODB) CHECK_FLOORPLAN_ODB=$(CHECK_FLOORPLAN_ODB) $(OPENROAD) scripts/check_cells.tcl \
	  > $(CHECKS)/unchanged_database.out && passed=1 || passed=0; \
	for line in '^FAIL check-cells: ' '^FAIL bad input unchanged database: exit 0 on its bad input'; do \
	  if test $$crashed = 1 && test $$passed = 0 && grep -q -E "$$line" $(CHECKS)/own-checks-copy.txt \
	      && test "$$(cat $(OWN_CHECKS_FILE) 2>/dev/null | sha256sum)" = "$$committed"; then \
	    echo "PASS own-check file: its scratch copy holds $$(grep -m1 -E "$$line" $(CHECKS)/own-checks-copy.txt)"; \
	  else \
	    status=1; echo "FAIL own-check file: no line $$line in its scratch copy, or $(OWN_CHECKS_FILE) changed"; \
	  fi; \
	done; \
	exit $$status

# Layout picture of the final database for the run records and the README.
# It needs Debian's xvfb for the GUI's offscreen drawing.
PICTURE ?= runs/route-taps16.png
PICTURE_MARK ?=
picture:
	PICTURE_ODB=$(SIGNED)/6_final.odb PICTURE_PNG=$(PICTURE) PICTURE_SUPPLIES=0 PICTURE_MARK='$(PICTURE_MARK)' \
	  xvfb-run -a openroad -gui -no_splash -exit flow/picture.tcl

# Supply feed points under the chip's bumps, read off the M9 straps.
POWER_TOML ?= signoff/purslane_lane.power.toml
power-sources:
	POWER_ODB=$(SIGNED)/6_final.odb POWER_TOML=$(POWER_TOML) \
	  openroad -no_init -no_splash -exit flow/power_sources.tcl

# The whole sign-off from an empty build folder: the flow to GDS with the
# spare cells, the closing ECO, the hand-off views, the feed points, the
# command, and every own check on the signed database. Every stage saves its
# database and runs again only when its inputs change, so the target
# restarts from the saved databases.
#
# Sign-off reads the feed points, which power-sources also writes. The
# generated table is compared with the committed one and the target fails
# on any difference; it never replaces the committed file.
SIGNOFF_ARGS ?=
OWN_CHECKS := $(CURDIR)/build/own-checks
# $(call same_table,generated,committed)
same_table = cmp -s $(1) $(2) || { echo "FAIL table: $(call repository,$(1)) differs from the committed $(2)"; \
  diff $(2) $(1) | head -20; exit 1; }

.PHONY: signoff signoff-views signoff-run
signoff: eco
	$(MAKE) signoff-views
	$(MAKE) signoff-run

signoff-views:
	mkdir -p $(OWN_CHECKS)
	$(MAKE) handoff-views
	$(MAKE) power-sources POWER_TOML=$(OWN_CHECKS)/power.toml
	$(call same_table,$(OWN_CHECKS)/power.toml,signoff/purslane_lane.power.toml)

signoff-run:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# Every own check on the signed database after a sign-off run of it: the
# reports of that run beside the views, then each check even when an earlier
# one fails. scripts/own_check.py appends each check's PASS, FAIL and LIST
# lines and its verdict to OWN_CHECKS_FILE as the check ends, so a check
# that crashes, times out or passes its bad input leaves a FAIL line there.
OWN_CHECKS_FILE ?= runs/own-checks.txt
OWN_CHECKS_LOGS ?= $(CURDIR)/build/own-checks/$(notdir $(SIGNED))
OWN_CHECK_TARGETS ?= handoff-reports check-clocks check-cells report-sync-paths test-scan test-checks handoff-check \
  check-spares test-spares-check

# Two runs on one database would write into the same file and scratch
# folders, so a second run stops at the lock before it writes anything.
.PHONY: own-checks
own-checks:
	mkdir -p $(OWN_CHECKS_LOGS) $(dir $(OWN_CHECKS_FILE))
	exec 9> $(OWN_CHECKS_LOGS)/own-checks.lock; \
	flock -n 9 || { echo "FAIL own-checks: another run holds $(call repository,$(OWN_CHECKS_LOGS))/own-checks.lock"; exit 1; }; \
	echo "# Own checks of $(call repository,$(SIGNED))/6_final.odb, generated by make own-checks; the run record names the commit" \
	  > $(OWN_CHECKS_FILE); \
	status=0; passed=0; total=0; \
	for target in $(OWN_CHECK_TARGETS); do \
	  total=$$((total + 1)); \
	  $(CHECK_RUN) --name $$target --log $(OWN_CHECKS_LOGS)/$$target.log --file $(OWN_CHECKS_FILE) -- \
	    $(MAKE) --no-print-directory $$target > /dev/null && passed=$$((passed + 1)) || status=1; \
	done; \
	echo "$$passed of $$total own checks passed" >> $(OWN_CHECKS_FILE); \
	cat $(OWN_CHECKS_FILE); \
	exit $$status

# Spares of the signed database against the specification's plan. A copy
# of the database with one spare input opened and one with a spare flop on a
# clock leaf must each fail it, and one with a spare flop's clock left open
# must fail the scan chain trace, which counts a spare flop apart only when
# its clock is tied.
SPARES_ODB ?= $(SIGNED)/6_final.odb
SPARES_CHECKS := $(CURDIR)/build/checks/spares
SPARES_CHECK = CHECK_ODB=$(SPARES_ODB) SPARES_PLAN=$(SPARES_CHECKS)/spares_plan.tcl \
  CHECK_CHAINS=$(SIGNED)/scan_chains.json CHECK_DONT_USE='$(DONT_USE)' \
  SPARES_REPLAY=$(SPARES_CHECKS)/replay.txt $(OPENROAD) scripts/check_spares.tcl

.PHONY: check-spares test-spares-check
check-spares:
	mkdir -p $(SPARES_CHECKS)
	python3 flow/spares_plan.py doc/specification.rst > $(SPARES_CHECKS)/spares_plan.tcl
	CHECK_ODB=$(SIGNED)/6_final.odb REPLAY_REGISTERS=tests/cases/spares/replay_registers.txt \
	  REPLAY_LIST=$(SPARES_CHECKS)/replay.txt $(OPENROAD) scripts/spare_replay_list.tcl
	$(SPARES_CHECK)

test-spares-check:
	mkdir -p $(SPARES_CHECKS)
	status=0; \
	for case in open_input flop_clocked open_clock; do \
	  $(CHECK_RUN) --step --name "spare case $$case" --log $(SPARES_CHECKS)/make_$$case.log -- \
	    env BAD_SOURCE=$(SIGNED)/6_final.odb BAD_ODB=$(SPARES_CHECKS)/$$case.odb \
	    $(OPENROAD) tests/cases/spares/$$case.tcl || status=1; \
	done; \
	$(CHECK_RUN) --name "bad input spare open_input" --fails '^FAIL spare inputs: ' --log $(SPARES_CHECKS)/open_input.log -- \
	  $(MAKE) --no-print-directory check-spares SPARES_ODB=$(SPARES_CHECKS)/open_input.odb || status=1; \
	$(CHECK_RUN) --name "bad input spare flop_clocked" --fails '^FAIL spare clocks: ' --log $(SPARES_CHECKS)/flop_clocked.log -- \
	  $(MAKE) --no-print-directory check-spares SPARES_ODB=$(SPARES_CHECKS)/flop_clocked.odb || status=1; \
	$(CHECK_RUN) --name "bad input spare open_clock" --fails '^FAIL clocks: ' --log $(SPARES_CHECKS)/open_clock.log -- \
	  env CHECK_ODB=$(SPARES_CHECKS)/open_clock.odb SCAN_TABLE=$(SCAN_TABLE) $(OPENROAD) scripts/scan_chain_table.tcl || status=1; \
	exit $$status
