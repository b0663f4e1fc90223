# Spare cells (release 1.3), included by the Makefile
#
# A placement ECO on the signed database of release 1.2 (make stepfine),
# flow variant spares. The plan comes from the specification through
# flow/spares_plan.py, and only a change of the plan itself, not of the
# rest of the document, makes the ECO run again.
SPARES := $(WORK)/results/asap7/purslane_lane/spares
SPARES_LOGS := $(WORK)/logs/asap7/purslane_lane/spares
SPARES_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK) FLOW_VARIANT=spares NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE)' PURSLANE_PACKAGE= VERILOG_FILES='$(STEPFINE_FILES)'
SPARES_COPIES := 2_1_floorplan.odb 4_scan.sdc scan_chains.json
SPARES_INPUTS = $(addprefix $(STEPFINE)/,6_final.odb 6_final.sdc 6_final.spef $(SPARES_COPIES)) \
  $(SPARES)/spares_plan.tcl flow/spares.tcl \
  flow/eco_route.tcl flow/final_names.tcl flow/final_report.tcl flow/config.mk

.PHONY: spares spares-plan

spares: stepfine
	$(MAKE) $(SPARES)/spares.done

spares-plan:
	mkdir -p $(SPARES)
	python3 flow/spares_plan.py doc/specification.rst > $(SPARES)/spares_plan.tcl.new
	cmp -s $(SPARES)/spares_plan.tcl.new $(SPARES)/spares_plan.tcl && rm $(SPARES)/spares_plan.tcl.new \
	  || mv $(SPARES)/spares_plan.tcl.new $(SPARES)/spares_plan.tcl

$(SPARES)/spares_inputs.sha256: FORCE
	$(MAKE) --no-print-directory spares-plan
	sha256sum $(SPARES_INPUTS) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# The start database is timed in mode scan at FF before the ECO, and the
# result after it on its own extraction, for the log. These sessions only
# report, so flow/eco_scan_timing.tcl is no input of the database. The
# routing session of the closing ECO and ORFS's last steps follow the
# spares' own session.
$(SPARES)/spares.done: $(SPARES)/spares_inputs.sha256
	rm -f $@
	cp $(addprefix $(STEPFINE)/,$(SPARES_COPIES)) $(SPARES)/
	$(SPARES_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_scan_timing.tcl RUN_LOG_NAME_STEM=6_spares_scan_before \
	  ECO_TIMING_ODB=$(STEPFINE)/6_final.odb ECO_TIMING_START_ODB=$(STEPFINE)/6_final.odb \
	  ECO_TIMING_START_SPEF=$(STEPFINE)/6_final.spef ECO_TIMING_LABEL=before
	$(SPARES_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/spares.tcl RUN_LOG_NAME_STEM=6_spares \
	  SPARES_SIGNED=$(STEPFINE) SPARES_PLAN=$(SPARES)/spares_plan.tcl
	rm -f $(SPARES)/eco_clear_nets.txt && touch $(SPARES)/eco_clear_nets.txt
	for attempt in 1 2 3 4; do \
	  named=$$(wc -l < $(SPARES)/eco_clear_nets.txt); \
	  $(SPARES_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_spares_route_$$attempt && break; \
	  test $$attempt -lt 4 && test $$(wc -l < $(SPARES)/eco_clear_nets.txt) -gt $$named || exit 1; \
	done
	cp $(STEPFINE)/6_final.sdc $(SPARES)/6_1_fill.sdc
	cp $(STEPFINE)/6_final.sdc $(SPARES)/6_final.sdc
	$(SPARES_ORFS) do-6_report do-gds
	FINAL_ODB=$(SPARES)/6_final.odb FINAL_DEF=$(SPARES)/6_final.def \
	  FINAL_VERILOG=$(SPARES)/6_final.v FINAL_SPEF=$(SPARES)/6_final.spef \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/final_names.tcl
	$(SPARES_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_scan_timing.tcl RUN_LOG_NAME_STEM=6_spares_scan_after \
	  ECO_TIMING_ODB=$(SPARES)/6_final.odb ECO_TIMING_START_ODB=$(SPARES)/6_final.odb \
	  ECO_TIMING_START_SPEF=$(SPARES)/6_final.spef ECO_TIMING_LABEL=after
	touch $@

# Spares of the signed database against the plan, with the fine step ECO's
# added cells as the fix to replay. A copy of the database with one spare
# input opened and one with a spare flop on a clock leaf must each fail it,
# and one with a spare flop's clock left open must fail the scan chain
# trace, which counts a spare flop apart only when its clock is tied.
SPARES_CHECK = CHECK_ODB=$(SPARES_ODB) SPARES_PLAN=$(SPARES_CHECKS)/spares_plan.tcl \
  CHECK_CHAINS=$(SPARES)/scan_chains.json CHECK_DONT_USE='$(DONT_USE)' \
  SPARES_REPLAY=$(STEPFINE)/stepfine_changes.txt $(OPENROAD) scripts/check_spares.tcl
SPARES_ODB ?= $(SPARES)/6_final.odb
SPARES_CHECKS := $(CURDIR)/build/checks/spares

.PHONY: check-spares test-spares-check
check-spares:
	mkdir -p $(SPARES_CHECKS)
	python3 flow/spares_plan.py doc/specification.rst > $(SPARES_CHECKS)/spares_plan.tcl
	$(SPARES_CHECK)

test-spares-check:
	mkdir -p $(SPARES_CHECKS)
	status=0; \
	for case in open_input flop_clocked open_clock; do \
	  $(CHECK_RUN) --step --name "spare case $$case" --log $(SPARES_CHECKS)/make_$$case.log -- \
	    env BAD_SOURCE=$(SPARES)/6_final.odb BAD_ODB=$(SPARES_CHECKS)/$$case.odb \
	    $(OPENROAD) tests/cases/spares/$$case.tcl || status=1; \
	done; \
	$(CHECK_RUN) --name "bad input spare open_input" --fails '^FAIL spare inputs: ' --log $(SPARES_CHECKS)/open_input.log -- \
	  $(MAKE) --no-print-directory check-spares SPARES_ODB=$(SPARES_CHECKS)/open_input.odb || status=1; \
	$(CHECK_RUN) --name "bad input spare flop_clocked" --fails '^FAIL spare clocks: ' --log $(SPARES_CHECKS)/flop_clocked.log -- \
	  $(MAKE) --no-print-directory check-spares SPARES_ODB=$(SPARES_CHECKS)/flop_clocked.odb || status=1; \
	$(CHECK_RUN) --name "bad input spare open_clock" --fails '^FAIL clocks: ' --log $(SPARES_CHECKS)/open_clock.log -- \
	  env CHECK_ODB=$(SPARES_CHECKS)/open_clock.odb SCAN_TABLE=$(SCAN_TABLE) $(OPENROAD) scripts/scan_chain_table.tcl || status=1; \
	exit $$status

# Sign-off of release 1.3: its hand-off views, feed points equal to release
# 1.1's, the command on its configuration and every own check, with files
# of its own. The scan chains are release 1.2's, so its table stands.
SPARES_SIGNOFF_CONFIG := signoff/purslane_lane_spares.toml
SPARES_HANDOFF := $(CURDIR)/build/handoff-spares
SPARES_OWN = SIGNED=$(SPARES) HANDOFF=$(SPARES_HANDOFF) SIGNOFF_OUT=build/signoff/purslane_lane_spares \
  OWN_CHECKS_FILE=runs/spares/own-checks.txt SYNC_PATHS_SS=runs/spares/sync-paths-ss.rst \
  SYNC_PATHS_FF=runs/spares/sync-paths-ff.rst SCAN_TABLE=runs/stepfine/scan-chains.rst \
  HANDOFF_EXCERPT=runs/spares/handoff-wrapper.txt

.PHONY: spares-handoff-views spares-own-checks signoff-spares
spares-handoff-views:
	$(MAKE) handoff-views $(SPARES_OWN)

spares-own-checks:
	$(MAKE) own-checks $(SPARES_OWN) \
	  OWN_CHECK_TARGETS="handoff-reports check-clocks check-cells report-sync-paths test-scan test-checks handoff-check test-stepfine-fourstate check-spares test-spares-check"

signoff-spares: spares
	mkdir -p $(OWN_CHECKS)
	$(MAKE) spares-handoff-views
	$(MAKE) power-sources SIGNED=$(SPARES) POWER_TOML=$(OWN_CHECKS)/power_spares.toml
	$(call same_table,$(OWN_CHECKS)/power_spares.toml,signoff/purslane_lane.power.toml)
	status=0; \
	signoff run $(SPARES_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) spares-own-checks || status=1; \
	exit $$status
