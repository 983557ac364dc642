# CI: the top from what CI builds itself, to its pin placement, and the
# placed-design check of it against the pin table
#
# A clean checkout has no slice views, so CI writes them from its own globally
# placed slice (ci-flow, build/ci/tbu_slice): the abstract LEF and the slow
# and fast Liberty views, with the clock ideal and the wires estimated from
# placement. The slice's inputs are those of release 1.2, so its synthesis and
# floorplan, and with them the abstract's size and the top's die, are release
# 1.2's, on which the pin table's positions lie.
#
# The top's netlist is the one that ci-early checks, synthesized with the
# slice as a black box: its ports are those of the RTL, which the pins and the
# check concern, and a synthesis against the slice's timing view would add
# minutes for nothing that this step reads.
#
# The top flow runs in build/ci/tbu to the pin placement (3_2_place_iop). The
# pins are placed there, from the table, in the pin placement's hook
# (flow/tbu/pins.tcl), after the first global placement and its hook (spare
# cells, revision field, scan stitching), as in the real flow; every placed
# cell, spare and scan chain that the top's check reads is there, so the whole
# check of scripts/check_floorplan.tcl at top level runs on that database, not
# only its pin part:
#
# - against the table that the flow placed from (flow/tbu/pins.csv), where
#   every check must pass;
# - against the table with one pin moved (tests/cases/pin_moved/pins.csv),
#   where the check must fail, on the pin check alone, naming each pin whose
#   row differs between the two tables.
#
# A missing view, netlist or database, a stage that fails, an error or a
# constraint that matches nothing in a stage's log, or a check that cannot run
# fails the target.
CI_SLICE_VIEWS := $(CI_SLICE_WORK)/views
CI_TOP_RESULTS := $(call flow-results,$(TOP_CONFIG),$(CI_TOP_WORK))
CI_TOP_LOGS = $(CI_TOP_WORK)/logs/asap7/tbu/base
CI_TOP_CHECKS := $(CI_TOP_WORK)/checks
CI_TOP_PINS_ODB := $(CI_TOP_RESULTS)/3_2_place_iop.odb
CI_PIN_TABLE := $(call config-value,$(TOP_CONFIG),PIN_TABLE)
CI_PIN_FAULT := tests/cases/pin_moved/pins.csv
CI_TOP_CORES := 8

# The slice's views from its globally placed database
CI_SLICE_VIEW_SETTINGS = VIEW_ODB=$(CI_SLICE_RESULTS)/3_3_place_gp.odb VIEW_SDC=$(CI_SLICE_VIEWS)/views.sdc \
  VIEW_TREE_BUILT=0 VIEW_ROUTED=0 PLATFORM_DIR=$(PLATFORM_DIR)

$(CI_SLICE_VIEWS)/views.sdc: constraints/tbu_slice_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(CI_SLICE_VIEWS)/tbu_slice.lef $(CI_SLICE_VIEWS)/tbu_slice_slow.lib &: $(CI_SLICE_RESULTS)/3_3_place_gp.odb \
  $(CI_SLICE_VIEWS)/views.sdc flow/common/write_views.tcl
	VIEW_LIB_FILES='$(SLOW_CELL_LIBS) $(SRAM_LIBS)' VIEW_NAME=tbu_slice_slow \
	VIEW_LIB=$(CI_SLICE_VIEWS)/tbu_slice_slow.lib VIEW_LEF=$(CI_SLICE_VIEWS)/tbu_slice.lef $(CI_SLICE_VIEW_SETTINGS) \
	$(call run-pnr-script,flow/common/write_views.tcl,$(CI_SLICE_VIEWS)/slow.log)

$(CI_SLICE_VIEWS)/tbu_slice_fast.lib: $(CI_SLICE_RESULTS)/3_3_place_gp.odb $(CI_SLICE_VIEWS)/views.sdc \
  flow/common/write_views.tcl
	VIEW_LIB_FILES='$(FAST_CELL_LIBS) $(SRAM_LIBS)' VIEW_NAME=tbu_slice_fast \
	VIEW_LIB=$@ $(CI_SLICE_VIEW_SETTINGS) \
	$(call run-pnr-script,flow/common/write_views.tcl,$(CI_SLICE_VIEWS)/fast.log)

# The top flow reads the views from SLICE_VIEWS (flow/tbu/config.mk)
CI_TOP_FLOW_SETTINGS = SYNTH_NETLIST_FILES=$(CI_TOP_NETLIST) SLICE_VIEWS=$(CI_SLICE_VIEWS)

# $(call ci-top-check,PIN_TABLE,NAME): the placed-design check of the top's
# database against PIN_TABLE (make check-floorplan); its lines in
# $(CI_TOP_CHECKS)/NAME.txt, its log in NAME.log, its exit status in NAME.status
ci-top-check = $(MAKE) --no-print-directory check-floorplan FLOORPLAN_LEVEL=top FLOORPLAN_ODB=$(CI_TOP_PINS_ODB) \
  PIN_TABLE=$(1) > $(CI_TOP_CHECKS)/$(2).txt 2>&1; echo $$? > $(CI_TOP_CHECKS)/$(2).status; \
  cp $(CI_TOP_RESULTS)/check_floorplan.log $(CI_TOP_CHECKS)/$(2).log

.PHONY: ci-top-pins
ci-top-pins: override NUM_CORES := $(CI_TOP_CORES)
ci-top-pins: $(CI_SLICE_VIEWS)/tbu_slice.lef $(CI_SLICE_VIEWS)/tbu_slice_slow.lib $(CI_SLICE_VIEWS)/tbu_slice_fast.lib \
  $(CI_TOP_NETLIST)
	@test -n "$(CI_PIN_TABLE)" || { echo "$(TOP_CONFIG) sets no PIN_TABLE"; exit 1; }
	rm -rf $(addprefix $(CI_TOP_WORK)/,logs objects reports results checks flow.log)
	mkdir -p $(CI_TOP_CHECKS)
	$(call run-flow-synth,$(TOP_CONFIG),$(CI_TOP_WORK),$(CI_TOP_FLOW_SETTINGS)) \
	  > $(CI_TOP_WORK)/flow.log 2>&1 || { tail -30 $(CI_TOP_WORK)/flow.log; exit 1; }
	$(call run-flow,$(TOP_CONFIG),$(CI_TOP_WORK),$(CI_TOP_PINS_ODB),$(CI_TOP_FLOW_SETTINGS)) \
	  >> $(CI_TOP_WORK)/flow.log 2>&1 || { tail -30 $(CI_TOP_WORK)/flow.log; exit 1; }
	@grep -h '^Top pins' $(CI_TOP_LOGS)/3_2_place_iop.log
	@echo "Logs: errors and constraints that match nothing"
	@! grep -HE '^\[ERROR|Error:|not found\.|does nothing' $(CI_TOP_LOGS)/*.log
	@echo "Check against $(CI_PIN_TABLE), which placed the pins: every check passes"
	@$(call ci-top-check,$(CI_PIN_TABLE),pins)
	@cat $(CI_TOP_CHECKS)/pins.txt; test "$$(cat $(CI_TOP_CHECKS)/pins.status)" = 0
	@echo "Check against $(CI_PIN_FAULT): the pin check alone fails, naming the pins that the table moves"
	@$(call ci-top-check,$(CI_PIN_FAULT),pin_moved)
	@cat $(CI_TOP_CHECKS)/pin_moved.txt; \
	moved=$$(awk -F, 'FNR == NR { if ($$0 !~ /^#/) row[$$0] = 1; next } $$0 !~ /^#/ && !($$0 in row) { print $$1 }' \
	  $(CI_PIN_TABLE) $(CI_PIN_FAULT)); \
	count=$$(echo $$moved | wc -w); \
	faults=""; \
	[ "$$count" -gt 0 ] || faults="$$faults; $(CI_PIN_FAULT) moves no pin of $(CI_PIN_TABLE)"; \
	[ "$$(cat $(CI_TOP_CHECKS)/pin_moved.status)" != 0 ] || faults="$$faults; the check passed"; \
	grep -qx 'Floorplan check: 1 failed' $(CI_TOP_CHECKS)/pin_moved.txt \
	  || faults="$$faults; the check did not end with one check failed"; \
	failed=$$(grep -c '^FAIL' $(CI_TOP_CHECKS)/pin_moved.txt); \
	[ "$$failed" = 1 ] || faults="$$faults; $$failed checks failed, the pin check alone wanted"; \
	grep -q "^FAIL pins: $$count of [0-9]* signal pins away from their position in $(CI_PIN_FAULT), 0 ports without a row, 0 rows" \
	  $(CI_TOP_CHECKS)/pin_moved.txt || faults="$$faults; no FAIL line of $$count pins away"; \
	for pin in $$moved; do \
	  grep -qF "  $$pin at " $(CI_TOP_CHECKS)/pin_moved.txt || faults="$$faults; $$pin is not named"; \
	done; \
	if [ -n "$$faults" ]; then echo "The check of $(CI_PIN_FAULT) did not fail as it must$$faults"; exit 1; fi; \
	echo "The check failed on $(CI_PIN_FAULT) as it must, naming $$moved"
