# Hand-off views for chip integration
#
#   make handoff          both revisions
#   make handoff-base     the base revision, from the final layouts of the flow
#   make handoff-b        stepping B, from the ECO's slice and the base top's layout
#
# Include after flow/flow.mk and eco/eco.mk.

HANDOFF := build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# Base revision: the final layouts of the flow, the database each DEF was
# written from, the synthesis stamp of its sources, the sign-off run whose
# parasitics go with it and the run record that describes it
HANDOFF_BASE_SLICE_ODB ?= $(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).odb
HANDOFF_BASE_SLICE_DEF ?= $(SLICE_FINAL)/tbu_slice.def
HANDOFF_BASE_SLICE_GDS ?= $(SLICE_FINAL)/tbu_slice.gds
HANDOFF_BASE_SLICE_STAMP ?= $(SLICE_WORK)/synth/inputs.sha256
HANDOFF_BASE_SLICE_SIGNOFF ?= build/signoff/tbu_slice
HANDOFF_BASE_SLICE_RUN ?= spares-slice
HANDOFF_BASE_TOP_ODB ?= $(TOP_RESULTS)/5_route.odb
HANDOFF_BASE_TOP_DEF ?= $(TOP_FINAL)/tbu.def
HANDOFF_BASE_TOP_GDS ?= $(TOP_FINAL)/tbu.gds
HANDOFF_BASE_TOP_STAMP ?= $(TOP_WORK)/synth/inputs.sha256
HANDOFF_BASE_TOP_SIGNOFF ?= build/signoff/tbu
HANDOFF_BASE_TOP_RUN ?= chain-rate
# The slice abstract that the top was placed and routed against: the base
# slice's (flow/tbu/config.mk)
HANDOFF_BASE_TOP_SLICE_LEF ?= build/tbu_slice/views/tbu_slice.lef
HANDOFF_BASE_CONSTRAINTS ?= constraints

# Stepping B: the slice from its metal-only ECO on a copy of the routed base
# slice, and the top from its own metal-only ECO on a copy of the routed base
# top (flow/stepping_b.mk), made as run spares-top describes in its section
# Stepping-B top on the base top of run merge-grant; both tops were routed against the base slice's abstract,
# whose pins are the stepping-B slice's
HANDOFF_B_SLICE_ODB ?= $(STEPPING_B)/eco/tbu_slice.odb
HANDOFF_B_SLICE_DEF ?= $(STEPPING_B)/slice/tbu_slice.def
HANDOFF_B_SLICE_GDS ?= $(STEPPING_B)/slice/tbu_slice.gds
HANDOFF_B_SLICE_STAMP ?= $(STEPPING_B_SRC)/patched.sha256
HANDOFF_B_SLICE_SIGNOFF ?= build/signoff/tbu_slice_b
HANDOFF_B_SLICE_RUN ?= stepping-b-metal
HANDOFF_B_TOP_ODB ?= $(STEPPING_B)/top/eco/tbu.odb
HANDOFF_B_TOP_DEF ?= $(STEPPING_B)/top/tbu.def
HANDOFF_B_TOP_GDS ?= $(STEPPING_B)/top/tbu.gds
HANDOFF_B_TOP_STAMP ?= $(STEPPING_B)/top/eco/inputs.sha256
HANDOFF_B_TOP_SIGNOFF ?= build/signoff/tbu_b
HANDOFF_B_TOP_RUN ?= chain-rate
HANDOFF_B_TOP_SLICE_LEF ?= $(HANDOFF_BASE_TOP_SLICE_LEF)
HANDOFF_B_CONSTRAINTS ?= $(STEPPING_B_SRC)/constraints

HANDOFF_INPUTS := SLICE_ODB SLICE_DEF SLICE_GDS SLICE_STAMP SLICE_SIGNOFF SLICE_RUN \
  TOP_ODB TOP_DEF TOP_GDS TOP_STAMP TOP_SIGNOFF TOP_RUN TOP_SLICE_LEF CONSTRAINTS

# $(call handoff-name,REVISION,INPUT) is the variable's name, and
# $(call handoff-input,REVISION,INPUT) its value
handoff-name = HANDOFF_$(if $(filter base,$(1)),BASE,B)_$(2)
handoff-input = $($(call handoff-name,$(1),$(2)))

# Cell libraries of each corner
HANDOFF_CELL_LIBS_SS = $(SLOW_CELL_LIBS)
HANDOFF_CELL_LIBS_TT = $(TYPICAL_CELL_LIBS)
HANDOFF_CELL_LIBS_FF = $(FAST_CELL_LIBS)

handoff-level-files = $(addprefix $(HANDOFF)/$(1)/$(2)/$(2),.gds .lef .v _physical.v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
handoff-files = $(call handoff-level-files,$(1),tbu_slice) $(call handoff-level-files,$(1),tbu)

.PHONY: handoff handoff-base handoff-b
handoff: handoff-base handoff-b

# Clear the revision, check its inputs, write the files of both levels under
# build/handoff/REVISION/LEVEL, then list them in build/handoff/MANIFEST.txt
handoff-base handoff-b: handoff-%:
	rm -rf $(HANDOFF)/$*
	PNR_VERSION="$$($(PNR_EXE) -version 2>&1 | head -1)" flow/handoff/manifest.sh $(HANDOFF) > /dev/null
	flow/handoff/check_inputs.sh $(HANDOFF)/$* \
	  $(foreach input,$(HANDOFF_INPUTS),$(call handoff-name,$*,$(input))=$(call handoff-input,$*,$(input)))
	$(MAKE) --no-print-directory $(call handoff-files,$*)
	touch $(HANDOFF)/$*/complete
	PNR_VERSION="$$($(PNR_EXE) -version 2>&1 | head -1)" flow/handoff/manifest.sh $(HANDOFF)

# A line break, to run one command for each item of a list
define handoff-newline


endef

# Record where a file came from: $(call handoff-origin,FILE,TEXT)
define handoff-origin
mkdir -p $(HANDOFF)/$*/work
echo "$(1) $(2)" >> $(HANDOFF)/$*/work/origins.txt
endef

# Abstract and netlists of a level: $(call handoff-layout,LEVEL,DEF,LEFS)
define handoff-layout
mkdir -p $(HANDOFF)/$*/$(1) $(HANDOFF)/$*/work/$(1)
@echo "handoff-$*: abstract and netlists of $(1) from $(2)"
HANDOFF_LEF_FILES='$(3)' HANDOFF_DEF=$(2) HANDOFF_ABSTRACT=$(HANDOFF)/$*/$(1)/$(1).lef \
HANDOFF_NETLIST=$(HANDOFF)/$*/$(1)/$(1).v HANDOFF_PHYSICAL_NETLIST=$(HANDOFF)/$*/$(1)/$(1)_physical.v \
$(call run-pnr-script,flow/handoff/write_layout.tcl,$(HANDOFF)/$*/work/$(1)/layout.log)
$(call handoff-origin,$(HANDOFF)/$*/$(1)/$(1).lef,the abstract of $(2))
$(call handoff-origin,$(HANDOFF)/$*/$(1)/$(1).v,the netlist of $(2) without fill$(comma) decap and tap cells)
$(call handoff-origin,$(HANDOFF)/$*/$(1)/$(1)_physical.v,the netlist of $(2) with every cell and the supply pins)
endef

# Parasitics of a level: $(call handoff-spef,LEVEL,DEF,LEFS,SIGNOFF_RUN). The
# sign-off run's own extraction is taken when its report names this DEF, so
# that the files are those that timing was signed off with; else the DEF is
# extracted with the platform's rules. ASAP7 has one RC model, so both give
# one extraction, written for each corner.
define handoff-spef
mkdir -p $(HANDOFF)/$*/$(1) $(HANDOFF)/$*/work/$(1)
if [ -f $(4)/report.json ] && grep -q "$$(sha256sum < $(2) | cut -c1-64)" $(4)/report.json \
  && $(foreach corner,$(HANDOFF_CORNERS),[ -f $(4)/parasitics/$(corner).spef ] &&) true; then \
  echo "handoff-$*: parasitics of $(1) from the sign-off run $(4), whose report names $(2)"; \
  $(foreach corner,$(HANDOFF_CORNERS),cp $(4)/parasitics/$(corner).spef $(HANDOFF)/$*/$(1)/$(1)_$(corner).spef &&) \
  echo "the sign-off run $(4) (parasitics/CORNER.spef$(comma) one RC model for every corner)$(comma) whose report names $(2)" \
    > $(HANDOFF)/$*/work/$(1)/spef.origin; \
else \
  echo "handoff-$*: no sign-off run of $(2) in $(4); extracting $(1) with $(PLATFORM_DIR)/rcx_patterns.rules"; \
  HANDOFF_LEF_FILES='$(3)' HANDOFF_DEF=$(2) HANDOFF_SPEF=$(HANDOFF)/$*/$(1)/$(1)_SS.spef \
  HANDOFF_RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules HANDOFF_RC_SETTINGS=$(PLATFORM_DIR)/setRC.tcl \
  $(PNR_EXE) -no_init -threads $(NUM_CORES) -exit flow/handoff/write_spef.tcl > $(HANDOFF)/$*/work/$(1)/spef.log 2>&1 \
    || { tail -30 $(HANDOFF)/$*/work/$(1)/spef.log; exit 1; }; \
  cp $(HANDOFF)/$*/$(1)/$(1)_SS.spef $(HANDOFF)/$*/$(1)/$(1)_TT.spef; \
  cp $(HANDOFF)/$*/$(1)/$(1)_SS.spef $(HANDOFF)/$*/$(1)/$(1)_FF.spef; \
  echo "an extraction of $(2) with the platform's rules (one RC model for every corner)" \
    > $(HANDOFF)/$*/work/$(1)/spef.origin; \
fi
$(foreach corner,$(HANDOFF_CORNERS),echo "$(HANDOFF)/$*/$(1)/$(1)_$(corner).spef $$(cat $(HANDOFF)/$*/work/$(1)/spef.origin)" \
  >> $(HANDOFF)/$*/work/origins.txt;)
endef

# Constraints of a mode as written on the layout, at the slow corner:
# $(call handoff-sdc,LEVEL,DEF,LEFS,LIBS,MODE)
define handoff-sdc
@echo "handoff-$*: $(5) constraints of $(1)"
HANDOFF_LEF_FILES='$(3)' HANDOFF_LIB_FILES='$(4)' HANDOFF_DEF=$(2) HANDOFF_SPEF=$(HANDOFF)/$*/$(1)/$(1)_SS.spef \
HANDOFF_SDC=$(call handoff-input,$*,CONSTRAINTS)/$(1)_$(5).sdc HANDOFF_SDC_OUT=$(HANDOFF)/$*/$(1)/$(1)_$(5).sdc \
$(call run-pnr-script,flow/handoff/write_sdc.tcl,$(HANDOFF)/$*/work/$(1)/sdc_$(5).log)
$(call handoff-origin,$(HANDOFF)/$*/$(1)/$(1)_$(5).sdc,$(call handoff-input,$*,CONSTRAINTS)/$(1)_$(5).sdc as read on $(2) with the SS libraries and parasitics)
endef

# Liberty view of a level at a corner, each in a session of its own, from the
# functional constraints without set_driving_cell:
# $(call handoff-liberty,LEVEL,DEF,LEFS,LIBS,CORNER)
define handoff-liberty
@echo "handoff-$*: $(5) view of $(1)"
grep -v '^set_driving_cell' $(call handoff-input,$*,CONSTRAINTS)/$(1)_func.sdc > $(HANDOFF)/$*/work/$(1)/views.sdc
HANDOFF_LEF_FILES='$(3)' HANDOFF_LIB_FILES='$(4)' HANDOFF_DEF=$(2) HANDOFF_SPEF=$(HANDOFF)/$*/$(1)/$(1)_$(5).spef \
HANDOFF_SDC=$(HANDOFF)/$*/work/$(1)/views.sdc HANDOFF_LIBRARY=$(1)_$*_$(5) HANDOFF_LIBERTY=$(HANDOFF)/$*/$(1)/$(1)_$(5).lib \
$(call run-pnr-script,flow/handoff/write_liberty.tcl,$(HANDOFF)/$*/work/$(1)/liberty_$(5).log)
@grep -E '^worst slack' $(HANDOFF)/$*/work/$(1)/liberty_$(5).log | sed 's/^/  $(5): /'
$(call handoff-origin,$(HANDOFF)/$*/$(1)/$(1)_$(5).lib,the timing model of $(2) at $(5) with $(1)_$(5).spef and $(call handoff-input,$*,CONSTRAINTS)/$(1)_func.sdc less set_driving_cell)
endef

# Slice
HANDOFF_SLICE_LEFS := $(CELL_LEFS) $(SRAM_LEFS)
HANDOFF_SLICE_DEF = $(call handoff-input,$*,SLICE_DEF)

$(HANDOFF)/%/tbu_slice/tbu_slice.gds:
	mkdir -p $(@D)
	cp $(call handoff-input,$*,SLICE_GDS) $@
	$(call handoff-origin,$@,$(call handoff-input,$*,SLICE_GDS) as the flow merged it from the DEF)

$(HANDOFF)/%/tbu_slice/tbu_slice.lef $(HANDOFF)/%/tbu_slice/tbu_slice.v $(HANDOFF)/%/tbu_slice/tbu_slice_physical.v: \
  flow/handoff/write_layout.tcl flow/handoff/read_layout.tcl
	$(call handoff-layout,tbu_slice,$(HANDOFF_SLICE_DEF),$(HANDOFF_SLICE_LEFS))

$(HANDOFF)/%/tbu_slice/tbu_slice_SS.spef $(HANDOFF)/%/tbu_slice/tbu_slice_TT.spef $(HANDOFF)/%/tbu_slice/tbu_slice_FF.spef: \
  flow/handoff/write_spef.tcl flow/handoff/read_layout.tcl
	$(call handoff-spef,tbu_slice,$(HANDOFF_SLICE_DEF),$(HANDOFF_SLICE_LEFS),$(call handoff-input,$*,SLICE_SIGNOFF))

$(HANDOFF)/%/tbu_slice/tbu_slice_func.sdc $(HANDOFF)/%/tbu_slice/tbu_slice_shift.sdc: \
  $(HANDOFF)/%/tbu_slice/tbu_slice_SS.spef flow/handoff/write_sdc.tcl flow/handoff/read_layout.tcl
	$(foreach mode,$(HANDOFF_MODES),$(call handoff-sdc,tbu_slice,$(HANDOFF_SLICE_DEF),$(HANDOFF_SLICE_LEFS),$(SLOW_CELL_LIBS) $(SRAM_LIBS),$(mode))$(handoff-newline))

$(HANDOFF)/%/tbu_slice/tbu_slice_SS.lib $(HANDOFF)/%/tbu_slice/tbu_slice_TT.lib $(HANDOFF)/%/tbu_slice/tbu_slice_FF.lib: \
  $(HANDOFF)/%/tbu_slice/tbu_slice_SS.spef flow/handoff/write_liberty.tcl flow/handoff/read_layout.tcl
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff-liberty,tbu_slice,$(HANDOFF_SLICE_DEF),$(HANDOFF_SLICE_LEFS),$(HANDOFF_CELL_LIBS_$(corner)) $(SRAM_LIBS),$(corner))$(handoff-newline))

# Top, with the slice views and GDS of the same revision. Its layout is read
# with that revision's slice abstract, whose pins must be those the top was
# routed to.
HANDOFF_TOP_LEFS = $(CELL_LEFS) $(HANDOFF)/$*/tbu_slice/tbu_slice.lef
HANDOFF_TOP_DEF = $(call handoff-input,$*,TOP_DEF)

$(HANDOFF)/%/tbu/tbu.gds: $(HANDOFF)/%/tbu_slice/tbu_slice.gds flow/handoff/merge_gds.py
	@echo "handoff-$*: top GDS with the slice of $<"
	mkdir -p $(@D) $(HANDOFF)/$*/work/tbu
	klayout -zz -r flow/handoff/merge_gds.py -rd slice_gds=$< -rd top_gds=$(call handoff-input,$*,TOP_GDS) \
	  -rd out_gds=$@ > $(HANDOFF)/$*/work/tbu/gds.log 2>&1 || { tail -20 $(HANDOFF)/$*/work/tbu/gds.log; exit 1; }
	@grep -E '^(top|cells|FAIL)' $(HANDOFF)/$*/work/tbu/gds.log
	$(call handoff-origin,$@,$(call handoff-input,$*,TOP_GDS) with its tbu_slice cell taken from $<)

# The top's abstract must then have the top's pins as the pin table gives
# them (release 1.2's pins, flow/tbu/config.mk), in both revisions; a
# difference fails the make and removes the abstract.
HANDOFF_TOP_PIN_TABLE ?= flow/tbu/pins.csv

$(HANDOFF)/%/tbu/tbu.lef $(HANDOFF)/%/tbu/tbu.v $(HANDOFF)/%/tbu/tbu_physical.v: \
  $(HANDOFF)/%/tbu_slice/tbu_slice.lef flow/handoff/write_layout.tcl flow/handoff/read_layout.tcl flow/handoff/compare_pins.tcl \
  $(HANDOFF_TOP_PIN_TABLE)
	mkdir -p $(HANDOFF)/$*/work/tbu
	tclsh flow/handoff/compare_pins.tcl $< $(call handoff-input,$*,TOP_SLICE_LEF) > $(HANDOFF)/$*/work/tbu/pins.log \
	  || { cat $(HANDOFF)/$*/work/tbu/pins.log; exit 1; }
	@tail -1 $(HANDOFF)/$*/work/tbu/pins.log
	$(call handoff-layout,tbu,$(HANDOFF_TOP_DEF),$(HANDOFF_TOP_LEFS))
	tclsh flow/handoff/compare_pins.tcl $(HANDOFF)/$*/tbu/tbu.lef $(HANDOFF_TOP_PIN_TABLE) > $(HANDOFF)/$*/work/tbu/top_pins.log \
	  || { cat $(HANDOFF)/$*/work/tbu/top_pins.log; rm -f $(HANDOFF)/$*/tbu/tbu.lef; exit 1; }
	@tail -1 $(HANDOFF)/$*/work/tbu/top_pins.log

$(HANDOFF)/%/tbu/tbu_SS.spef $(HANDOFF)/%/tbu/tbu_TT.spef $(HANDOFF)/%/tbu/tbu_FF.spef: \
  $(HANDOFF)/%/tbu_slice/tbu_slice.lef flow/handoff/write_spef.tcl flow/handoff/read_layout.tcl
	$(call handoff-spef,tbu,$(HANDOFF_TOP_DEF),$(HANDOFF_TOP_LEFS),$(call handoff-input,$*,TOP_SIGNOFF))

$(HANDOFF)/%/tbu/tbu_func.sdc $(HANDOFF)/%/tbu/tbu_shift.sdc: \
  $(HANDOFF)/%/tbu/tbu_SS.spef $(HANDOFF)/%/tbu_slice/tbu_slice_SS.lib flow/handoff/write_sdc.tcl flow/handoff/read_layout.tcl
	$(foreach mode,$(HANDOFF_MODES),$(call handoff-sdc,tbu,$(HANDOFF_TOP_DEF),$(HANDOFF_TOP_LEFS),$(SLOW_CELL_LIBS) $(HANDOFF)/$*/tbu_slice/tbu_slice_SS.lib,$(mode))$(handoff-newline))

$(HANDOFF)/%/tbu/tbu_SS.lib $(HANDOFF)/%/tbu/tbu_TT.lib $(HANDOFF)/%/tbu/tbu_FF.lib: \
  $(HANDOFF)/%/tbu/tbu_SS.spef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/%/tbu_slice/tbu_slice_$(corner).lib) \
  flow/handoff/write_liberty.tcl flow/handoff/read_layout.tcl
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff-liberty,tbu,$(HANDOFF_TOP_DEF),$(HANDOFF_TOP_LEFS),$(HANDOFF_CELL_LIBS_$(corner)) $(HANDOFF)/$*/tbu_slice/tbu_slice_$(corner).lib,$(corner))$(handoff-newline))
