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

# Slice
SLICE_CONFIG := flow/tbu_slice/config.mk
SLICE_WORK := build/tbu_slice
SLICE_RESULTS := $(call flow-results,$(SLICE_CONFIG),$(SLICE_WORK))
SLICE_NETLIST := $(SLICE_WORK)/synth/tbu_slice.v
SLICE_RTL ?= $(wildcard rtl/common/*.sv) $(wildcard rtl/slice/*.sv)

$(SLICE_NETLIST): DESIGN_NAME := tbu_slice
$(SLICE_NETLIST): VERILOG_FILES = $(SLICE_RTL)
$(SLICE_NETLIST): SDC_FILE := constraints/tbu_slice_func.sdc
$(SLICE_NETLIST): LIB_FILES := $(SLOW_CELL_LIBS) $(SRAM_LIBS)
$(SLICE_NETLIST): LEF_FILES := $(CELL_LEFS) $(SRAM_LEFS)
$(SLICE_NETLIST): DONT_USE_CELLS := $(SYNTH_DONT_USE)
$(SLICE_NETLIST): SYNTH_BLACKBOXES :=
$(SLICE_NETLIST): SYNTH_REPORTS := $(SLICE_WORK)/synth
$(SLICE_NETLIST): $(SLICE_RTL) constraints/tbu_slice_func.sdc $(SYNTH_SCRIPT)
	$(run-synthesis)

.PHONY: synth-slice floorplan-slice place-slice cts-slice route-slice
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

$(SLICE_VIEWS)/views.sdc: constraints/tbu_slice_func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(SLICE_VIEWS)/tbu_slice.lef $(SLICE_VIEWS)/tbu_slice_slow.lib: $(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).odb $(SLICE_VIEWS)/views.sdc
	VIEW_LIB_FILES='$(SLOW_CELL_LIBS) $(SRAM_LIBS)' VIEW_NAME=tbu_slice_slow \
	VIEW_LIB=$(SLICE_VIEWS)/tbu_slice_slow.lib VIEW_LEF=$(SLICE_VIEWS)/tbu_slice.lef $(SLICE_VIEW_SETTINGS) \
	$(call run-pnr-script,flow/common/write_views.tcl,$(SLICE_VIEWS)/slow.log)

$(SLICE_VIEWS)/tbu_slice_fast.lib: $(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).odb $(SLICE_VIEWS)/views.sdc
	VIEW_LIB_FILES='$(FAST_CELL_LIBS) $(SRAM_LIBS)' VIEW_NAME=tbu_slice_fast \
	VIEW_LIB=$@ $(SLICE_VIEW_SETTINGS) \
	$(call run-pnr-script,flow/common/write_views.tcl,$(SLICE_VIEWS)/fast.log)

$(SLICE_VIEWS)/tbu_slice_typical.lib: $(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).odb $(SLICE_VIEWS)/views.sdc
	VIEW_LIB_FILES='$(TYPICAL_CELL_LIBS) $(SRAM_LIBS)' VIEW_NAME=tbu_slice_typical \
	VIEW_LIB=$@ $(SLICE_VIEW_SETTINGS) \
	$(call run-pnr-script,flow/common/write_views.tcl,$(SLICE_VIEWS)/typical.log)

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
$(TOP_NETLIST): $(TOP_RTL) constraints/tbu_func.sdc $(SYNTH_SCRIPT) $(SLICE_VIEWS)/tbu_slice_slow.lib
	$(run-synthesis)

.PHONY: synth-top floorplan-top place-top cts-top route-top report-place-top report-cts-top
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

report-place-top:
	$(call report-stage,$(TOP_RESULTS),3_place,constraints/tbu_func.sdc,0,$(TOP_WORK)/place_report.txt,$(SLICE_VIEWS)/tbu_slice_slow.lib,$(SLICE_VIEWS)/tbu_slice_fast.lib)
