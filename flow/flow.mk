# Implementation flow of both levels

include tools/tools.mk

PLATFORM_LIBS := $(PLATFORM_DIR)/lib/NLDM
SRAM_LIBS := $(PLATFORM_LIBS)/fakeram_256x64.lib $(PLATFORM_LIBS)/fakeram7_64x256.lib
SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Slow-, fast- and typical-corner cells of every threshold; LVT first, as in the flow
SLOW_CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(PLATFORM_LIBS)/asap7sc7p5t_*_$(vt)_SS_nldm_2[0-2]*.lib*)))
FAST_CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(PLATFORM_LIBS)/asap7sc7p5t_*_$(vt)_FF_nldm_2[0-2]*.lib*)))
TYPICAL_CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(PLATFORM_LIBS)/asap7sc7p5t_*_$(vt)_TT_nldm_2[0-2]*.lib*)))

# Cells that synthesis must not use: the flow's list, the flop without a scan
# twin and the flops with an asynchronous reset
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

# Content stamps: $(call content-stamp,STAMP,FILES) writes the sha256 of FILES
# to STAMP, and leaves STAMP untouched when that is unchanged, so that a netlist
# made from the stamp follows the content of its sources rather than their dates
define content-stamp
mkdir -p $(dir $(1))
sha256sum $(2) > $(1).new
if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

# Threads are pinned for each level, so that its layout repeats exactly: the
# slice is built with 4, the top with 8 (a slice rebuilt from a clean checkout
# with 4 gave the same DEF, netlist, LEF and Liberty view)
SLICE_CORES := 4
TOP_CORES := 8

# Slice
SLICE_CONFIG := flow/tbu_slice/config.mk
SLICE_WORK := build/tbu_slice
SLICE_RESULTS := $(call flow-results,$(SLICE_CONFIG),$(SLICE_WORK))
SLICE_NETLIST := $(SLICE_WORK)/synth/tbu_slice.v
SLICE_RTL ?= $(wildcard rtl/common/*.sv) $(wildcard rtl/slice/*.sv)

SLICE_NETLISTS := $(SLICE_NETLIST) build/ci/tbu_slice/synth/tbu_slice.v
$(SLICE_NETLISTS): DESIGN_NAME := tbu_slice
$(SLICE_NETLISTS): VERILOG_FILES = $(SLICE_RTL)
$(SLICE_NETLISTS): SDC_FILE := constraints/tbu_slice_func.sdc
$(SLICE_NETLISTS): LIB_FILES := $(SLOW_CELL_LIBS) $(SRAM_LIBS)
$(SLICE_NETLISTS): LEF_FILES := $(CELL_LEFS) $(SRAM_LEFS)
$(SLICE_NETLISTS): DONT_USE_CELLS := $(SYNTH_DONT_USE)
$(SLICE_NETLISTS): SYNTH_BLACKBOXES :=
$(SLICE_NETLISTS): SYNTH_REPORTS = $(@D)
$(SLICE_NETLIST): $(SLICE_WORK)/synth/inputs.sha256
	$(run-synthesis)

$(SLICE_WORK)/synth/inputs.sha256: FORCE
	$(call content-stamp,$@,$(SLICE_RTL) constraints/tbu_slice_func.sdc $(SYNTH_SCRIPT))

.PHONY: synth-slice floorplan-slice place-slice cts-slice route-slice
synth-slice floorplan-slice place-slice cts-slice route-slice final-slice views-slice redo-%-slice \
  report-place-slice report-cts-slice report-route-slice: override NUM_CORES := $(SLICE_CORES)
synth-slice: $(SLICE_NETLIST)
	$(call run-flow-synth,$(SLICE_CONFIG),$(SLICE_WORK))

floorplan-slice:
	$(call run-flow,$(SLICE_CONFIG),$(SLICE_WORK),floorplan)

place-slice:
	$(call run-flow,$(SLICE_CONFIG),$(SLICE_WORK),place)

cts-slice:
	$(call run-flow,$(SLICE_CONFIG),$(SLICE_WORK),cts)

route-slice:
	$(call run-flow,$(SLICE_CONFIG),$(SLICE_WORK),route)

# Run a stage again from the saved database of the stage before it, after a
# change of its hooks or settings, which the flow's own dependencies do not
# see: make redo-cts-top, redo-route-slice (stages floorplan, place, cts, route)
redo-%-slice:
	$(call run-flow,$(SLICE_CONFIG),$(SLICE_WORK),do-$*)

redo-%-top:
	$(call run-flow,$(TOP_CONFIG),$(TOP_WORK),do-$*)

# Report a saved stage in the functional mode:
# $(call report-stage,RESULTS,STAGE,SDC,TREE_BUILT,REPORT,SLOW_MACRO_LIBS,FAST_MACRO_LIBS[,ROUTED])
define report-stage
@STAGE_ODB=$(1)/$(2).odb STAGE_SDC=$(3) CLOCK_TREE_BUILT=$(4) STAGE_ROUTED=$(or $(8),0) PLATFORM_DIR=$(PLATFORM_DIR) \
SLOW_LIB_FILES='$(SLOW_CELL_LIBS) $(6)' FAST_LIB_FILES='$(FAST_CELL_LIBS) $(7)' \
$(call run-pnr-script,flow/common/report_stage.tcl,$(5))
@grep -E '^(die|cells|scan|plain|clock|slvt|lvt|rvt|setup|hold)' $(5)
endef

.PHONY: report-place-slice report-cts-slice report-route-slice
report-place-slice:
	$(call report-stage,$(SLICE_RESULTS),3_place,constraints/tbu_slice_func.sdc,0,$(SLICE_WORK)/place_report.txt,$(SRAM_LIBS),$(SRAM_LIBS))

report-cts-slice:
	$(call report-stage,$(SLICE_RESULTS),4_cts,constraints/tbu_slice_func.sdc,1,$(SLICE_WORK)/cts_report.txt,$(SRAM_LIBS),$(SRAM_LIBS))

report-route-slice:
	$(call report-stage,$(SLICE_RESULTS),5_route,constraints/tbu_slice_func.sdc,1,$(SLICE_WORK)/route_report.txt,$(SRAM_LIBS),$(SRAM_LIBS),1)

# Slice views for the top level: an abstract LEF and one Liberty view per
# corner, each written in a session of its own, from the routed slice
SLICE_VIEWS := $(SLICE_WORK)/views
SLICE_VIEW_STAGE ?= 5_route
SLICE_VIEW_SETTINGS = VIEW_ODB=$(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).odb VIEW_SDC=$(SLICE_VIEWS)/views.sdc \
  VIEW_TREE_BUILT=$(if $(filter 3_% 2_%,$(SLICE_VIEW_STAGE)),0,1) \
  VIEW_ROUTED=$(if $(filter 5_% 6_%,$(SLICE_VIEW_STAGE)),1,0) PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: views-slice
views-slice: $(SLICE_VIEWS)/tbu_slice.lef $(SLICE_VIEWS)/tbu_slice_slow.lib $(SLICE_VIEWS)/tbu_slice_fast.lib \
  $(SLICE_VIEWS)/tbu_slice_typical.lib

$(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).odb:
	$(call run-flow,$(SLICE_CONFIG),$(SLICE_WORK),$@)

# The views' constraints follow the content of the functional SDC, not its
# date, so that a new checkout does not write the views again
$(SLICE_VIEWS)/views.sdc: FORCE
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell' constraints/tbu_slice_func.sdc > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SLICE_VIEWS)/tbu_slice.lef $(SLICE_VIEWS)/tbu_slice_slow.lib: $(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).odb $(SLICE_VIEWS)/views.sdc flow/common/write_views.tcl
	VIEW_LIB_FILES='$(SLOW_CELL_LIBS) $(SRAM_LIBS)' VIEW_NAME=tbu_slice_slow \
	VIEW_LIB=$(SLICE_VIEWS)/tbu_slice_slow.lib VIEW_LEF=$(SLICE_VIEWS)/tbu_slice.lef $(SLICE_VIEW_SETTINGS) \
	$(call run-pnr-script,flow/common/write_views.tcl,$(SLICE_VIEWS)/slow.log)

$(SLICE_VIEWS)/tbu_slice_fast.lib: $(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).odb $(SLICE_VIEWS)/views.sdc flow/common/write_views.tcl
	VIEW_LIB_FILES='$(FAST_CELL_LIBS) $(SRAM_LIBS)' VIEW_NAME=tbu_slice_fast \
	VIEW_LIB=$@ $(SLICE_VIEW_SETTINGS) \
	$(call run-pnr-script,flow/common/write_views.tcl,$(SLICE_VIEWS)/fast.log)

$(SLICE_VIEWS)/tbu_slice_typical.lib: $(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).odb $(SLICE_VIEWS)/views.sdc flow/common/write_views.tcl
	VIEW_LIB_FILES='$(TYPICAL_CELL_LIBS) $(SRAM_LIBS)' VIEW_NAME=tbu_slice_typical \
	VIEW_LIB=$@ $(SLICE_VIEW_SETTINGS) \
	$(call run-pnr-script,flow/common/write_views.tcl,$(SLICE_VIEWS)/typical.log)

# Slice final layout: the DEF written from the routed database, and the GDS
# merged from that DEF and the cells' GDS by the flow's KLayout step. ASAP7
# draws pins on datatype 251 beside the metal on 0, and both count as metal.
SLICE_FINAL := $(SLICE_WORK)/final

.PHONY: final-slice
final-slice: $(SLICE_FINAL)/tbu_slice.def $(SLICE_FINAL)/tbu_slice.gds views-slice

$(SLICE_FINAL)/tbu_slice.def: $(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).odb
	mkdir -p $(@D)
	FINAL_ODB=$< FINAL_DEF=$(SLICE_RESULTS)/6_final.def FLOW_HOME=$(FLOW_HOME) \
	$(call run-pnr-script,flow/common/write_final.tcl,$(SLICE_FINAL)/def.log)
	cp $(SLICE_RESULTS)/6_final.def $@

$(SLICE_FINAL)/tbu_slice.gds: $(SLICE_FINAL)/tbu_slice.def
	$(call run-flow,$(SLICE_CONFIG),$(SLICE_WORK),do-gds) > $(SLICE_FINAL)/gds.log 2>&1 \
	  || { tail -30 $(SLICE_FINAL)/gds.log; exit 1; }
	! grep -E '^\[ERROR\]' $(SLICE_FINAL)/gds.log
	cp $(SLICE_RESULTS)/6_final.gds $@

# Top, with the slice as a hardened block
TOP_CONFIG := flow/tbu/config.mk
TOP_WORK := build/tbu
TOP_RESULTS := $(call flow-results,$(TOP_CONFIG),$(TOP_WORK))
TOP_NETLIST := $(TOP_WORK)/synth/tbu.v
TOP_RTL ?= $(wildcard rtl/common/*.sv) $(wildcard rtl/slice/*.sv) $(wildcard rtl/top/*.sv)

$(TOP_NETLIST): DESIGN_NAME := tbu
$(TOP_NETLIST): VERILOG_FILES = $(TOP_RTL)
$(TOP_NETLIST): SDC_FILE := constraints/tbu_func.sdc
$(TOP_NETLIST): LIB_FILES := $(SLOW_CELL_LIBS) $(SLICE_VIEWS)/tbu_slice_slow.lib
$(TOP_NETLIST): LEF_FILES := $(CELL_LEFS) $(SLICE_VIEWS)/tbu_slice.lef
$(TOP_NETLIST): DONT_USE_CELLS := $(SYNTH_DONT_USE)
$(TOP_NETLIST): SYNTH_BLACKBOXES := tbu_slice
$(TOP_NETLIST): SYNTH_REPORTS := $(TOP_WORK)/synth
$(TOP_NETLIST): $(TOP_WORK)/synth/inputs.sha256
	$(run-synthesis)

$(TOP_WORK)/synth/inputs.sha256: FORCE $(SLICE_VIEWS)/tbu_slice_slow.lib
	$(call content-stamp,$@,$(TOP_RTL) constraints/tbu_func.sdc $(SYNTH_SCRIPT) $(SLICE_VIEWS)/tbu_slice_slow.lib)

.PHONY: synth-top floorplan-top place-top cts-top route-top report-place-top report-cts-top report-route-top
synth-top floorplan-top place-top cts-top route-top final-top redo-%-top \
  report-place-top report-cts-top report-route-top: override NUM_CORES := $(TOP_CORES)
synth-top: $(TOP_NETLIST)
	$(call run-flow-synth,$(TOP_CONFIG),$(TOP_WORK))

floorplan-top:
	$(call run-flow,$(TOP_CONFIG),$(TOP_WORK),floorplan)

place-top:
	$(call run-flow,$(TOP_CONFIG),$(TOP_WORK),place)

cts-top:
	$(call run-flow,$(TOP_CONFIG),$(TOP_WORK),cts)

route-top:
	$(call run-flow,$(TOP_CONFIG),$(TOP_WORK),route)

report-cts-top:
	$(call report-stage,$(TOP_RESULTS),4_cts,constraints/tbu_func.sdc,1,$(TOP_WORK)/cts_report.txt,$(SLICE_VIEWS)/tbu_slice_slow.lib,$(SLICE_VIEWS)/tbu_slice_fast.lib)

report-route-top:
	$(call report-stage,$(TOP_RESULTS),5_route,constraints/tbu_func.sdc,1,$(TOP_WORK)/route_report.txt,$(SLICE_VIEWS)/tbu_slice_slow.lib,$(SLICE_VIEWS)/tbu_slice_fast.lib,1)

# Top final layout: the DEF from the routed database, and the GDS merged from
# it, the cells' GDS and the slice's GDS (flow/tbu/config.mk, ADDITIONAL_GDS)
TOP_FINAL := $(TOP_WORK)/final

.PHONY: final-top
final-top: $(TOP_FINAL)/tbu.def $(TOP_FINAL)/tbu.gds

$(TOP_RESULTS)/5_route.odb:
	$(call run-flow,$(TOP_CONFIG),$(TOP_WORK),$@)

$(TOP_FINAL)/tbu.def: $(TOP_RESULTS)/5_route.odb
	mkdir -p $(@D)
	FINAL_ODB=$< FINAL_DEF=$(TOP_RESULTS)/6_final.def FLOW_HOME=$(FLOW_HOME) \
	$(call run-pnr-script,flow/common/write_final.tcl,$(TOP_FINAL)/def.log)
	cp $(TOP_RESULTS)/6_final.def $@

$(TOP_FINAL)/tbu.gds: $(TOP_FINAL)/tbu.def $(SLICE_FINAL)/tbu_slice.gds
	$(call run-flow,$(TOP_CONFIG),$(TOP_WORK),do-gds) > $(TOP_FINAL)/gds.log 2>&1 \
	  || { tail -30 $(TOP_FINAL)/gds.log; exit 1; }
	! grep -E '^\[ERROR\]' $(TOP_FINAL)/gds.log
	cp $(TOP_RESULTS)/6_final.gds $@

# The placed top is reported against the constraints that placement had
report-place-top:
	$(call report-stage,$(TOP_RESULTS),3_place,$(TOP_RESULTS)/3_place.sdc,0,$(TOP_WORK)/place_report.txt,$(SLICE_VIEWS)/tbu_slice_slow.lib,$(SLICE_VIEWS)/tbu_slice_fast.lib)

# Floorplan and scan check of a placed level (scripts/check_floorplan.tcl).
# The slice's utilization counts cells, taps and macros over the core, with a
# target of 52% on the final layout. After placement the clock tree and the
# repairs still add 2 to 3 points (48.6% placed, 50.6% with the tree, 51.3%
# routed in the run of this floorplan), so a placed slice may lie 6 points
# below the target and 1 above; a later stage 3 either way.
FLOORPLAN_LEVEL ?= slice
FLOORPLAN_STAGE ?= 3_place
config-value = $(shell sed -n 's/^export $(2) *= *//p' $(1))
limit-value = $(shell sed -n 's/^$(2) *= *"\([^"]*\)".*/\1/p' $(1))
FLOORPLAN_SETTINGS_slice = MAX_ROUTING_LAYER=$(call config-value,$(SLICE_CONFIG),MAX_ROUTING_LAYER) \
  TOP_LAYER=$(call limit-value,signoff/tbu_slice.limits.toml,top_layer) \
  UTIL_TARGET=52 UTIL_BELOW=$(or $(UTIL_BELOW),$(if $(filter 2_% 3_%,$(FLOORPLAN_STAGE)),6,3)) \
  UTIL_ABOVE=$(or $(UTIL_ABOVE),$(if $(filter 2_% 3_%,$(FLOORPLAN_STAGE)),1,3)) \
  PIN_LAYERS='M3 M5' SCAN_CHAIN_LIMIT=$(or $(SCAN_CHAIN_LIMIT),497) SCAN_CHAIN_COUNT=16 CHANNEL_LIMIT=12 \
  SPARE_CHECK=1 SPARE_DENSE_AREAS='port fifo walker zstate' \
  SPARE_RESERVED='clk clk 1 fifo u_fifo_gate.* 4 walker u_walker_gate.* 5 tile u_tile_gate.* 2' \
  SPARE_PIN_BAND=$(call config-value,$(SLICE_CONFIG),SPARE_PIN_BAND)
FLOORPLAN_SETTINGS_top = MAX_ROUTING_LAYER=$(call config-value,$(TOP_CONFIG),MAX_ROUTING_LAYER) \
  TOP_LAYER=$(call limit-value,signoff/tbu.limits.toml,top_layer) UTIL_TARGET=0 UTIL_BELOW=0 UTIL_ABOVE=0 \
  PIN_LAYERS= SCAN_CHAIN_LIMIT=$(or $(SCAN_CHAIN_LIMIT),497) SCAN_CHAIN_COUNT=16 \
  CHANNEL_LIMIT=$(or $(CHANNEL_LIMIT),12) \
  SPARE_CHECK=1 SPARE_DENSE_AREAS= SPARE_RESERVED= SPARE_PIN_BAND=$(call config-value,$(TOP_CONFIG),SPARE_PIN_BAND) \
  REVISION_TIES='$(call config-value,$(TOP_CONFIG),REVISION_TIES)' \
  REVISION_BITS=$(call config-value,$(TOP_CONFIG),REVISION_BITS) REVISION_PAIR_SPACING=2 \
  PIN_TABLE=$(or $(PIN_TABLE),$(call config-value,$(TOP_CONFIG),PIN_TABLE))
FLOORPLAN_RESULTS_slice = $(SLICE_RESULTS)
FLOORPLAN_RESULTS_top = $(TOP_RESULTS)
FLOORPLAN_ODB ?= $(FLOORPLAN_RESULTS_$(FLOORPLAN_LEVEL))/$(FLOORPLAN_STAGE).odb

.PHONY: check-floorplan
check-floorplan:
	@FLOORPLAN_ODB=$(FLOORPLAN_ODB) FLOORPLAN_LEVEL=$(FLOORPLAN_LEVEL) FLOORPLAN_EDIT=$(FLOORPLAN_EDIT) $(FLOORPLAN_SETTINGS_$(FLOORPLAN_LEVEL)) \
	$(PNR_EXE) -no_init -threads $(NUM_CORES) -exit scripts/check_floorplan.tcl > $(dir $(FLOORPLAN_ODB))check_floorplan.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|  |Floorplan)' $(dir $(FLOORPLAN_ODB))check_floorplan.log; \
	if [ $$status -ne 0 ]; then grep -E '^\[ERROR|^Error' $(dir $(FLOORPLAN_ODB))check_floorplan.log; fi; exit $$status

# CI: the slice from a clean folder through global placement. It fails on an
# error in a log, an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro placement, a supply pin on no net or a supply grid in
# pieces (flow/common/ci_checks.tcl), and on the floorplan and scan check.
CI_SLICE_WORK := build/ci/tbu_slice
CI_SLICE_RESULTS := $(call flow-results,$(SLICE_CONFIG),$(CI_SLICE_WORK))
CI_SLICE_NETLIST := $(CI_SLICE_WORK)/synth/tbu_slice.v
CI_SLICE_LOGS = $(CI_SLICE_WORK)/logs/asap7/tbu_slice/base

$(CI_SLICE_NETLIST): $(SLICE_RTL) constraints/tbu_slice_func.sdc $(SYNTH_SCRIPT)
	$(run-synthesis)

.PHONY: ci-flow
ci-flow:
	rm -rf $(CI_SLICE_WORK)
	$(MAKE) --no-print-directory $(CI_SLICE_NETLIST)
	$(call run-flow-synth,$(SLICE_CONFIG),$(CI_SLICE_WORK),SYNTH_NETLIST_FILES=$(CI_SLICE_NETLIST)) \
	  > $(CI_SLICE_WORK)/flow.log 2>&1 || { tail -30 $(CI_SLICE_WORK)/flow.log; exit 1; }
	$(call run-flow,$(SLICE_CONFIG),$(CI_SLICE_WORK),$(CI_SLICE_RESULTS)/3_3_place_gp.odb,SYNTH_NETLIST_FILES=$(CI_SLICE_NETLIST)) \
	  >> $(CI_SLICE_WORK)/flow.log 2>&1 || { tail -30 $(CI_SLICE_WORK)/flow.log; exit 1; }
	@echo "Logs: errors and constraints that match nothing"
	@! grep -HE '^\[ERROR|Error:|not found\.|does nothing' $(CI_SLICE_LOGS)/*.log
	@mkdir -p $(CI_SLICE_WORK)/checks
	@CHECK_ODB=$(CI_SLICE_RESULTS)/3_3_place_gp.odb CHECK_SDC=constraints/tbu_slice_func.sdc \
	CHECK_LIB_FILES='$(SLOW_CELL_LIBS) $(SRAM_LIBS)' CHECK_DIR=$(CI_SLICE_WORK)/checks \
	$(PNR_EXE) -no_init -threads $(NUM_CORES) -exit flow/common/ci_checks.tcl > $(CI_SLICE_WORK)/checks/ci_checks.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|  |CI checks)' $(CI_SLICE_WORK)/checks/ci_checks.log; exit $$status
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_LEVEL=slice FLOORPLAN_STAGE=3_3_place_gp \
	  FLOORPLAN_ODB=$(CI_SLICE_RESULTS)/3_3_place_gp.odb

# CI: prove the netlist after that global placement (scan swapped in and
# stitched) equal to the RTL, with scan_en held at 0 and the scan outputs,
# which the RTL ties low, taken off both
CI_EQUIV_WORK := build/ci/equivalence

$(CI_SLICE_RESULTS)/3_3_place_gp.odb:
	$(MAKE) --no-print-directory ci-flow

.PHONY: ci-equivalence
ci-equivalence: $(CI_SLICE_RESULTS)/3_3_place_gp.odb
	EQUIV_ODB=$< EQUIV_REMOVE_PORTS='scan_out*' EQUIV_NETLIST=$(CI_SLICE_WORK)/equiv_net.v \
	$(call run-pnr-script,flow/common/write_equiv_netlist.tcl,$(CI_SLICE_WORK)/equiv_net.log)
	$(call run-equivalence,$(CI_EQUIV_WORK),tbu_slice,$(SLICE_RTL),$(CI_SLICE_WORK)/equiv_net.v,$(SLOW_CELL_LIBS) $(SRAM_LIBS),$(CI_SLICE_WORK)/synth/stages,scan_out,scan_en: 0,clk)

# The same proof on the routed slice: the final netlist (scan stitched, clock
# tree, repairs and fill) against the RTL, with scan_en held at 0
FINAL_EQUIV_WORK := build/equivalence/slice

.PHONY: equiv-slice-final
equiv-slice-final: $(SLICE_RESULTS)/5_route.odb
	mkdir -p $(FINAL_EQUIV_WORK)
	EQUIV_ODB=$< EQUIV_REMOVE_PORTS='scan_out*' EQUIV_NETLIST=$(FINAL_EQUIV_WORK)/equiv_net.v \
	$(call run-pnr-script,flow/common/write_equiv_netlist.tcl,$(FINAL_EQUIV_WORK)/equiv_net.log)
	$(call run-equivalence,$(FINAL_EQUIV_WORK)/proof,tbu_slice,$(SLICE_RTL),$(FINAL_EQUIV_WORK)/equiv_net.v,$(SLOW_CELL_LIBS) $(SRAM_LIBS),$(SLICE_WORK)/synth/stages,scan_out,scan_en: 0,clk)

# Early sign-off: constraints and taps of the placed slice, and of the top on
# its placed DEF once placed, else on its synthesized netlist
SIGNOFF_SLICE ?= signoff/tbu_slice.toml
SIGNOFF_TOP ?= signoff/tbu.toml

$(SLICE_WORK)/place/tbu_slice.def: $(SLICE_RESULTS)/3_place.odb
	mkdir -p $(@D)
	FINAL_ODB=$< FINAL_DEF=$@ FLOW_HOME=$(FLOW_HOME) \
	$(call run-pnr-script,flow/common/write_final.tcl,$(@D)/def.log)

$(TOP_WORK)/place/tbu.def: $(TOP_RESULTS)/3_place.odb
	mkdir -p $(@D)
	FINAL_ODB=$< FINAL_DEF=$@ FLOW_HOME=$(FLOW_HOME) \
	$(call run-pnr-script,flow/common/write_final.tcl,$(@D)/def.log)

TOP_EARLY_INPUT = $(if $(wildcard $(TOP_RESULTS)/3_place.odb),$(TOP_WORK)/place/tbu.def,$(TOP_NETLIST))

.PHONY: early early-slice early-top
early: early-slice early-top

early-slice: $(SLICE_WORK)/place/tbu_slice.def
	signoff run $(SIGNOFF_SLICE) --early $<

early-top: $(TOP_EARLY_INPUT)
	signoff run $(SIGNOFF_TOP) --early $<

# CI: early sign-off of both levels from what CI builds itself: the slice on its
# globally placed DEF, the top on a synthesis in which the slice is a black box
CI_TOP_WORK := build/ci/tbu
CI_TOP_NETLIST := $(CI_TOP_WORK)/synth/tbu.v

$(CI_TOP_NETLIST): DESIGN_NAME := tbu
$(CI_TOP_NETLIST): VERILOG_FILES = $(TOP_RTL)
$(CI_TOP_NETLIST): SDC_FILE := constraints/tbu_func.sdc
$(CI_TOP_NETLIST): LIB_FILES := $(SLOW_CELL_LIBS)
$(CI_TOP_NETLIST): LEF_FILES := $(CELL_LEFS)
$(CI_TOP_NETLIST): DONT_USE_CELLS := $(SYNTH_DONT_USE)
$(CI_TOP_NETLIST): SYNTH_BLACKBOXES := tbu_slice
$(CI_TOP_NETLIST): SYNTH_REPORTS := $(CI_TOP_WORK)/synth
$(CI_TOP_NETLIST): $(TOP_RTL) constraints/tbu_func.sdc $(SYNTH_SCRIPT)
	$(run-synthesis)

$(CI_SLICE_WORK)/place/tbu_slice.def: $(CI_SLICE_RESULTS)/3_3_place_gp.odb
	mkdir -p $(@D)
	FINAL_ODB=$< FINAL_DEF=$@ FLOW_HOME=$(FLOW_HOME) \
	$(call run-pnr-script,flow/common/write_final.tcl,$(@D)/def.log)

.PHONY: ci-early
ci-early: $(CI_SLICE_WORK)/place/tbu_slice.def $(CI_TOP_NETLIST)
	signoff run $(SIGNOFF_SLICE) --early $(CI_SLICE_WORK)/place/tbu_slice.def --out build/ci/early.tbu_slice
	signoff run $(SIGNOFF_TOP) --early $(CI_TOP_NETLIST) --out build/ci/early.tbu

# Probe of the flow's design repair on the top's global routes, which the top
# leaves out (flow/tbu/config.mk): its report lines, nothing written back
.PHONY: probe-grt-repair-top
probe-grt-repair-top:
	STAGE_ODB=$(TOP_RESULTS)/4_cts.odb PLATFORM_DIR=$(PLATFORM_DIR) \
	SLOW_LIB_FILES='$(SLOW_CELL_LIBS) $(SLICE_VIEWS)/tbu_slice_slow.lib' \
	$(call run-pnr-script,scripts/probe_grt_repair.tcl,$(TOP_WORK)/probe_grt_repair.log)
	grep -E 'RSZ-00(34|35|36|37|38|39)|RSZ-99(72|76)|worst slack' $(TOP_WORK)/probe_grt_repair.log
