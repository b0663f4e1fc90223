# Fine step ECO (release 1.2), included by the Makefile
#
# The patches in eco/ go onto a copy of rtl/, tb/, tests/ and model/ under
# build/stepfine/src, which eco/design.json names. rsync writes only files
# whose content changed, so synthesis and the ECO run again only when a
# patch or a frozen source really changes.
STEPFINE := $(WORK)/results/asap7/purslane_lane/stepfine
STEPFINE_SRC := build/stepfine/src
STEPFINE_PATCHES := $(sort $(wildcard eco/*.patch))
STEPFINE_FILES = $(addprefix $(CURDIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('eco/design.json'))['files']))"))
STEPFINE_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK) FLOW_VARIANT=stepfine NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE)' PURSLANE_PACKAGE= VERILOG_FILES='$(STEPFINE_FILES)'

.PHONY: stepfine-sources stepfine-synth stepfine

stepfine-sources:
	rm -rf build/stepfine/patching && mkdir -p build/stepfine/patching $(STEPFINE_SRC)
	cp -r rtl tb tests model build/stepfine/patching/
	for patch in $(STEPFINE_PATCHES); do \
	  patch -p1 -s -N -d build/stepfine/patching < $$patch || exit 1; \
	done
	find build/stepfine/patching -name '*.orig' -o -name '*.rej' | grep . && exit 1 || true
	rsync -r --checksum --delete build/stepfine/patching/ $(STEPFINE_SRC)/
	rm -rf build/stepfine/patching

stepfine-synth: stepfine-sources
	$(STEPFINE_ORFS) synth

# The ECO proper, on the signed database of release 1.1. Its first step
# writes the edits as a Tcl script, the session of flow/stepfine.tcl makes
# them, and the closing ECO's routing session and ORFS's last steps follow.
STEPFINE_COPIES := 2_1_floorplan.odb 4_scan.sdc
STEPFINE_INPUTS = $(addprefix $(ECO)/,6_final.odb 6_final.sdc 6_final.spef scan_chains.json $(STEPFINE_COPIES)) \
  $(addsuffix /1_synth.odb,$(BASE) $(STEPFINE)) $(addsuffix /1_1_yosys_canonicalize.rtlil,$(BASE) $(STEPFINE)) \
  eco/stepfine_registers.txt flow/stepfine_generic.tcl flow/stepfine_patch.py flow/stepfine.tcl \
  flow/eco_route.tcl flow/final_names.tcl flow/final_report.tcl flow/config.mk
STEPFINE_PATCH_ENV = STEPFINE_OLD_JSON=$(STEPFINE)/generic_1.1.json STEPFINE_NEW_JSON=$(STEPFINE)/generic_1.2.json \
  STEPFINE_OLD_ODB=$(BASE)/1_synth.odb STEPFINE_NEW_ODB=$(STEPFINE)/1_synth.odb \
  STEPFINE_SIGNED_ODB=$(ECO)/6_final.odb STEPFINE_CHAINS=$(ECO)/scan_chains.json \
  STEPFINE_EXPECTED=eco/stepfine_registers.txt STEPFINE_EDITS=$(STEPFINE)/stepfine_edits.tcl \
  STEPFINE_SUMMARY=$(STEPFINE)/stepfine_patch.json STEPFINE_NEW_CHAINS=$(STEPFINE)/scan_chains.json

stepfine: eco stepfine-synth
	$(MAKE) $(STEPFINE)/stepfine.done

$(STEPFINE)/stepfine_inputs.sha256: FORCE
	mkdir -p $(STEPFINE)
	sha256sum $(STEPFINE_INPUTS) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Mode scan is timed at FF before the ECO, after its repair (on the start's
# extraction, the changed nets estimated) and on the routed database's own
# extraction, for the log. These sessions only report, so
# flow/eco_scan_timing.tcl is no input of the database.
#
# Hold is mended 5 ps beyond zero, as in the closing ECO, because routing
# takes a few ps. Every start endpoint reads above that in the session
# (5.7 ps), so only the new paths are touched. Setup is mended to zero
# alone, which keeps the repair off the start paths.
$(STEPFINE)/stepfine.done: $(STEPFINE)/stepfine_inputs.sha256
	rm -f $@
	cp $(addprefix $(ECO)/,$(STEPFINE_COPIES)) $(STEPFINE)/
	mkdir -p $(WORK)/logs/asap7/purslane_lane/stepfine
	STEPFINE_RTLIL=$(BASE)/1_1_yosys_canonicalize.rtlil STEPFINE_JSON=$(STEPFINE)/generic_1.1.json \
	  yosys -q -l $(WORK)/logs/asap7/purslane_lane/stepfine/6_stepfine_generic_1.1.log -c flow/stepfine_generic.tcl
	STEPFINE_RTLIL=$(STEPFINE)/1_1_yosys_canonicalize.rtlil STEPFINE_JSON=$(STEPFINE)/generic_1.2.json \
	  yosys -q -l $(WORK)/logs/asap7/purslane_lane/stepfine/6_stepfine_generic_1.2.log -c flow/stepfine_generic.tcl
	$(STEPFINE_PATCH_ENV) openroad -python -no_splash -exit flow/stepfine_patch.py \
	  > $(WORK)/logs/asap7/purslane_lane/stepfine/6_stepfine_patch.log 2>&1 || \
	  { cat $(WORK)/logs/asap7/purslane_lane/stepfine/6_stepfine_patch.log; exit 1; }
	cat $(WORK)/logs/asap7/purslane_lane/stepfine/6_stepfine_patch.log
	$(STEPFINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_scan_timing.tcl RUN_LOG_NAME_STEM=6_stepfine_scan_before \
	  ECO_TIMING_ODB=$(ECO)/6_final.odb ECO_TIMING_START_ODB=$(ECO)/6_final.odb \
	  ECO_TIMING_START_SPEF=$(ECO)/6_final.spef ECO_TIMING_LABEL=before
	$(STEPFINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/stepfine.tcl RUN_LOG_NAME_STEM=6_stepfine \
	  STEPFINE_SIGNED=$(ECO) STEPFINE_EDITS=$(STEPFINE)/stepfine_edits.tcl \
	  STEPFINE_SETUP_MARGIN=0 STEPFINE_HOLD_MARGIN=5
	$(STEPFINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_scan_timing.tcl RUN_LOG_NAME_STEM=6_stepfine_scan_repaired \
	  ECO_TIMING_ODB=$(STEPFINE)/5_eco_grt.odb ECO_TIMING_START_ODB=$(ECO)/6_final.odb \
	  ECO_TIMING_START_SPEF=$(ECO)/6_final.spef ECO_TIMING_LABEL=repaired
	rm -f $(STEPFINE)/eco_clear_nets.txt && touch $(STEPFINE)/eco_clear_nets.txt
	for attempt in 1 2 3 4; do \
	  named=$$(wc -l < $(STEPFINE)/eco_clear_nets.txt); \
	  $(STEPFINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_stepfine_route_$$attempt && break; \
	  test $$attempt -lt 4 && test $$(wc -l < $(STEPFINE)/eco_clear_nets.txt) -gt $$named || exit 1; \
	done
	cp $(ECO)/6_final.sdc $(STEPFINE)/6_1_fill.sdc
	cp $(ECO)/6_final.sdc $(STEPFINE)/6_final.sdc
	$(STEPFINE_ORFS) do-6_report do-gds
	FINAL_ODB=$(STEPFINE)/6_final.odb FINAL_DEF=$(STEPFINE)/6_final.def \
	  FINAL_VERILOG=$(STEPFINE)/6_final.v FINAL_SPEF=$(STEPFINE)/6_final.spef \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/final_names.tcl
	$(STEPFINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_scan_timing.tcl RUN_LOG_NAME_STEM=6_stepfine_scan_after \
	  ECO_TIMING_ODB=$(STEPFINE)/6_final.odb ECO_TIMING_START_ODB=$(STEPFINE)/6_final.odb \
	  ECO_TIMING_START_SPEF=$(STEPFINE)/6_final.spef ECO_TIMING_LABEL=after
	touch $@

# The [frozen] table lists the cells that the ECO removed and the flops it
# added by name, so it is written from the ECO's own list and must equal the
# committed one, which sign-off reads. STEPFINE_FROZEN names another
# committed copy for the bad-input test.
STEPFINE_FROZEN ?= signoff/purslane_lane_stepfine.frozen.toml

.PHONY: stepfine-frozen test-tables
stepfine-frozen:
	mkdir -p build/stepfine
	python3 flow/stepfine_frozen.py $(STEPFINE)/stepfine_changes.txt \
	  --start build/flow/results/asap7/purslane_lane/eco/6_final.odb > build/stepfine/frozen.toml
	$(call same_table,build/stepfine/frozen.toml,$(STEPFINE_FROZEN))

# The comparison must fail on a committed table that differs from the
# generated one: here a copy without one of its removed cells.
test-tables:
	mkdir -p build/checks/tables
	grep -v "$$(grep -m1 '^  "_' $(STEPFINE_FROZEN_COMMITTED))" $(STEPFINE_FROZEN_COMMITTED) > build/checks/tables/frozen_differs.toml
	$(CHECK_RUN) --name "bad input frozen_differs" --fails '^FAIL table: build/stepfine/frozen.toml differs from the committed ' \
	  --log build/checks/tables/frozen_differs.log -- \
	  $(MAKE) --no-print-directory stepfine-frozen STEPFINE_FROZEN=build/checks/tables/frozen_differs.toml
STEPFINE_FROZEN_COMMITTED := signoff/purslane_lane_stepfine.frozen.toml

# Tests of the patched copy, for make test: the ECO's bench and the
# four-state run of its RTL.
.PHONY: test-stepfine-bench test-stepfine-fourstate
test-stepfine-bench: stepfine-sources
	signoff run signoff/purslane_lane_stepfine.toml --only design,bench --out build/signoff/stepfine-bench

test-stepfine-fourstate: stepfine-sources
	python3 tests/fourstate/run_fourstate.py --design eco/design.json --work build/stepfine/fourstate
	@echo "PASS four-state: no control output of the patched RTL is unknown after reset"

# Sign-off of release 1.2: the hand-off views of the ECO's database and every
# own check on it, with files of their own beside release 1.1's.
STEPFINE_SIGNOFF_CONFIG := signoff/purslane_lane_stepfine.toml
STEPFINE_HANDOFF := $(CURDIR)/build/handoff-stepfine
STEPFINE_OWN = SIGNED=$(STEPFINE) HANDOFF=$(STEPFINE_HANDOFF) SIGNOFF_OUT=build/signoff/purslane_lane_stepfine \
  OWN_CHECKS_FILE=runs/stepfine/own-checks.txt SYNC_PATHS_SS=runs/stepfine/sync-paths-ss.rst \
  SYNC_PATHS_FF=runs/stepfine/sync-paths-ff.rst SCAN_TABLE=runs/stepfine/scan-chains.rst \
  HANDOFF_EXCERPT=runs/stepfine/handoff-wrapper.txt

.PHONY: stepfine-handoff-views stepfine-own-checks
stepfine-handoff-views:
	$(MAKE) handoff-views $(STEPFINE_OWN)

stepfine-own-checks:
	$(MAKE) own-checks $(STEPFINE_OWN) \
	  OWN_CHECK_TARGETS="handoff-reports check-clocks check-cells report-sync-paths test-scan test-checks handoff-check test-stepfine-fourstate test-tables"
