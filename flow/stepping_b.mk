# Stepping B: the functional ECO on the routed base slice, and the top with
# the stepping-B slice in place of the base one

# Results go under B_OUT; the sources are the patched copy of eco/eco.mk
STEPPING_B ?= build/stepping_b
STEPPING_B_SRC ?= $(STEPPING_B)/src
B_OUT ?= $(STEPPING_B)

# Synthesis of the patched slice RTL, with the script and settings of the base
B_SLICE_SYNTH := $(B_OUT)/synth
B_SLICE_NETLIST := $(B_SLICE_SYNTH)/tbu_slice.v
B_SLICE_SDC := $(STEPPING_B_SRC)/constraints/tbu_slice_func.sdc
B_SLICE_RTL_LIST = ls $(STEPPING_B_SRC)/rtl/common/*.sv $(STEPPING_B_SRC)/rtl/slice/*.sv

$(B_SLICE_NETLIST): DESIGN_NAME := tbu_slice
$(B_SLICE_NETLIST): VERILOG_FILES = $(shell $(B_SLICE_RTL_LIST))
$(B_SLICE_NETLIST): SDC_FILE := $(B_SLICE_SDC)
$(B_SLICE_NETLIST): LIB_FILES := $(SLOW_CELL_LIBS) $(SRAM_LIBS)
$(B_SLICE_NETLIST): LEF_FILES := $(CELL_LEFS) $(SRAM_LEFS)
$(B_SLICE_NETLIST): DONT_USE_CELLS := $(SYNTH_DONT_USE)
$(B_SLICE_NETLIST): SYNTH_BLACKBOXES :=
$(B_SLICE_NETLIST): SYNTH_REPORTS = $(@D)
$(B_SLICE_NETLIST): $(B_SLICE_SYNTH)/inputs.sha256
	$(run-synthesis)

# The patched copy is made first, so that the stamp reads its content
$(B_SLICE_SYNTH)/inputs.sha256: $(STEPPING_B_SRC)/patched.sha256 FORCE
	$(call content-stamp,$@,$$($(B_SLICE_RTL_LIST)) $(B_SLICE_SDC) $(SYNTH_SCRIPT))

.PHONY: synth-slice-b
synth-slice-b: $(B_SLICE_NETLIST)

# Reserves of the closed base slice for the change: setup slack of the bypass
# loop, density between the state banks, free sinks on the clock leaves of
# the depth-test registers that the new flops copy, and scan chain lengths.
# The new flops are the discard bit of the input register, of the four FIFO
# entries and of the four queue entries, the walker's own and the capture and
# update stages' (12), each beside the depth-test register of its stage.
B_NEW_FLOPS := 12
B_SIBLINGS := bc_data_q[288] $(foreach entry,0 1 2 3,u_bc_fifo.entry[$(entry)][264]) u_walker.depth_test \
  $(foreach entry,0 1 2 3,u_walker.queue[$(entry)][0]) u_zstate.capture_depth_test u_zstate.update_depth_test
B_RESERVES := $(B_OUT)/reserves/reserves.txt

.PHONY: reserves-b
reserves-b: $(B_RESERVES)

$(B_RESERVES): $(SLICE_RESULTS)/5_route.odb flow/stepping_b/reserves.tcl
	mkdir -p $(@D)
	RESERVES_ODB=$< RESERVES_SDC=constraints/tbu_slice_func.sdc RESERVES_LIB_FILES='$(SLOW_CELL_LIBS) $(SRAM_LIBS)' \
	RESERVES_SPEF=$(wildcard build/signoff/tbu_slice/parasitics/SS.spef) PLATFORM_DIR=$(PLATFORM_DIR) \
	NEW_FLOPS=$(B_NEW_FLOPS) NEIGHBOUR_REGISTERS='$(B_SIBLINGS)' SLACK_TARGET_PS=40 DENSITY_LIMIT_PCT=65 \
	CLOCK_SLEW_LIMIT_PS=60 SCAN_CHAIN_LIMIT=500 DENSITY_WINDOW_UM=10 \
	$(call run-pnr-script,flow/stepping_b/reserves.tcl,$@.log)
	grep -E '^(PASS|SHORT|Bypass|Clock|  leaf|  density|Scan|Parasitics|Reserves)' $@.log > $@
	cat $@

# The change as an ECO in metal alone on the routed base slice
# (flow/stepping_b/eco.tcl): the new registers and gates are spare cells of
# the base, rewired and routed again, after a check that
# flow/stepping_b/change.tcl describes the new synthesis. The log's "ECO map"
# lines give the spare that each new register and gate takes, and the
# clock of each taken flop
B_ECO := $(B_OUT)/eco
B_ECO_ODB := $(B_ECO)/tbu_slice.odb
B_ECO_SCRIPTS := flow/stepping_b/change.tcl flow/stepping_b/check_change.tcl flow/stepping_b/eco.tcl
B_SLICE_SHIFT_SDC := $(STEPPING_B_SRC)/constraints/tbu_slice_shift.sdc
# The platform's fill cells, LVT first as in the flow
B_FILL_CELLS := $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

$(B_ECO)/inputs.sha256: FORCE $(SLICE_RESULTS)/5_route.odb $(B_SLICE_NETLIST)
	$(call content-stamp,$@,$(SLICE_RESULTS)/5_route.odb $(SLICE_NETLIST) $(B_SLICE_NETLIST) $(B_SLICE_SDC) $(B_SLICE_SHIFT_SDC) $(B_ECO_SCRIPTS))

$(B_ECO)/change.txt: $(B_ECO)/inputs.sha256
	CHECK_LEF_FILES='$(CELL_LEFS) $(SRAM_LEFS)' CHECK_NETLIST=$(B_SLICE_NETLIST) CHECK_BASE_NETLIST=$(SLICE_NETLIST) \
	$(call run-pnr-script,flow/stepping_b/check_change.tcl,$@.log)
	grep -E '^(PASS|FAIL)' $@.log > $@

$(B_ECO_ODB): $(B_ECO)/change.txt
	SLOW_LIB_FILES='$(SLOW_CELL_LIBS) $(SRAM_LIBS)' FAST_LIB_FILES='$(FAST_CELL_LIBS) $(SRAM_LIBS)' \
	ECO_BASE_ODB=$(SLICE_RESULTS)/5_route.odb ECO_SDC=$(B_SLICE_SDC) ECO_SHIFT_SDC=$(B_SLICE_SHIFT_SDC) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	MIN_ROUTING_LAYER=$(call config-value,$(SLICE_CONFIG),MIN_ROUTING_LAYER) \
	MAX_ROUTING_LAYER=$(call config-value,$(SLICE_CONFIG),MAX_ROUTING_LAYER) \
	MIN_CLK_ROUTING_LAYER=$(call config-value,$(SLICE_CONFIG),MIN_CLK_ROUTING_LAYER) \
	ECO_DIR=$(B_ECO) ECO_PLACED_ODB=$(B_ECO)/placed.odb ECO_ODB=$@.tmp \
	$(call run-pnr-script,flow/stepping_b/eco.tcl,$(B_ECO)/eco.log)
	mv $@.tmp $@
	grep -E '^(ECO|\[INFO (DRT-0199|ANT-000[12])\])' $(B_ECO)/eco.log | tee $(B_ECO)/eco.txt

# Final DEF and GDS of the stepping-B slice, as the base's final-slice makes
# them: the GDS is merged by the flow's KLayout step in a work folder of its own
B_SLICE := $(B_OUT)/slice
B_SLICE_FLOW_RESULTS = $(call flow-results,$(SLICE_CONFIG),$(B_SLICE)/flow)

$(B_SLICE)/tbu_slice.def: $(B_ECO_ODB)
	mkdir -p $(@D)
	FINAL_ODB=$< FINAL_DEF=$@.tmp FLOW_HOME=$(FLOW_HOME) \
	$(call run-pnr-script,flow/common/write_final.tcl,$(B_SLICE)/def.log)
	mv $@.tmp $@

$(B_SLICE)/tbu_slice.gds: $(B_SLICE)/tbu_slice.def
	mkdir -p $(B_SLICE_FLOW_RESULTS) $(subst /results/,/logs/,$(B_SLICE_FLOW_RESULTS))
	cp $< $(B_SLICE_FLOW_RESULTS)/6_final.def
	$(call run-flow,$(SLICE_CONFIG),$(B_SLICE)/flow,do-gds) > $(B_SLICE)/gds.log 2>&1 \
	  || { tail -30 $(B_SLICE)/gds.log; exit 1; }
	! grep -E '^\[ERROR\]' $(B_SLICE)/gds.log
	cp $(B_SLICE_FLOW_RESULTS)/6_final.gds $@

# Slice views, one corner a session, from constraints without port drivers
B_VIEW_SETTINGS = VIEW_ODB=$(B_ECO_ODB) VIEW_SDC=$(B_SLICE)/views.sdc VIEW_TREE_BUILT=1 VIEW_ROUTED=1 PLATFORM_DIR=$(PLATFORM_DIR)

$(B_SLICE)/views.sdc: $(B_SLICE_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(B_SLICE)/tbu_slice.lef $(B_SLICE)/tbu_slice_slow.lib: $(B_ECO_ODB) $(B_SLICE)/views.sdc flow/common/write_views.tcl
	VIEW_LIB_FILES='$(SLOW_CELL_LIBS) $(SRAM_LIBS)' VIEW_NAME=tbu_slice_slow \
	VIEW_LIB=$(B_SLICE)/tbu_slice_slow.lib VIEW_LEF=$(B_SLICE)/tbu_slice.lef $(B_VIEW_SETTINGS) \
	$(call run-pnr-script,flow/common/write_views.tcl,$(B_SLICE)/slow.log)

$(B_SLICE)/tbu_slice_fast.lib: $(B_ECO_ODB) $(B_SLICE)/views.sdc flow/common/write_views.tcl
	VIEW_LIB_FILES='$(FAST_CELL_LIBS) $(SRAM_LIBS)' VIEW_NAME=tbu_slice_fast \
	VIEW_LIB=$@ $(B_VIEW_SETTINGS) \
	$(call run-pnr-script,flow/common/write_views.tcl,$(B_SLICE)/fast.log)

$(B_SLICE)/tbu_slice_typical.lib: $(B_ECO_ODB) $(B_SLICE)/views.sdc flow/common/write_views.tcl
	VIEW_LIB_FILES='$(TYPICAL_CELL_LIBS) $(SRAM_LIBS)' VIEW_NAME=tbu_slice_typical \
	VIEW_LIB=$@ $(B_VIEW_SETTINGS) \
	$(call run-pnr-script,flow/common/write_views.tcl,$(B_SLICE)/typical.log)

# The same reserves read on the changed slice, which must hold: its scan
# chains at most 500 flops, with no new flop left to place. The 40 ps of the
# bypass loop are the base's reserve for the change (make reserves-b, on the
# base's sign-off parasitics: +43.1 ps in run spares-slice); once the change
# is made the reserve is spent, and the changed loop must meet timing, so
# this reading holds it to 0 ps. It extracts with the platform's rules, which
# gave the unchanged state word 38.3 ps where sign-off's extraction gave
# 43.1 ps (run stepping-b-metal)
.PHONY: eco-slice-b
eco-slice-b: $(B_SLICE)/tbu_slice.def $(B_SLICE)/tbu_slice.gds $(B_SLICE)/tbu_slice.lef \
  $(B_SLICE)/tbu_slice_slow.lib $(B_SLICE)/tbu_slice_fast.lib $(B_SLICE)/tbu_slice_typical.lib $(B_ECO)/reserves.txt

$(B_ECO)/reserves.txt: $(B_ECO_ODB) flow/stepping_b/reserves.tcl
	RESERVES_ODB=$< RESERVES_SDC=$(B_SLICE_SDC) RESERVES_LIB_FILES='$(SLOW_CELL_LIBS) $(SRAM_LIBS)' \
	PLATFORM_DIR=$(PLATFORM_DIR) NEW_FLOPS=0 NEIGHBOUR_REGISTERS='$(B_SIBLINGS)' SLACK_TARGET_PS=0 \
	DENSITY_LIMIT_PCT=65 CLOCK_SLEW_LIMIT_PS=60 SCAN_CHAIN_LIMIT=500 DENSITY_WINDOW_UM=10 RESERVES_STRICT=1 \
	$(call run-pnr-script,flow/stepping_b/reserves.tcl,$@.log)
	grep -E '^(PASS|SHORT|Bypass|Clock|  leaf|  density|Scan|Parasitics|Reserves)' $@.log > $@
	cat $@

# Stepping-B top: its own database. The patched top RTL is synthesised (the
# netlist that sign-off compares the layout with), and the change is made in
# metal alone on a copy of the routed base top (flow/stepping_b/top_eco.tcl):
# the bits of the revision field of ID that the patched synthesis reads from
# the other tie cell of their pair are rewired to it, and the top's wires are
# kept clear of the shapes that the stepping-B slice's abstract adds. The
# broadcast of bc_data[289] is timed in the base already. Base layers, outline,
# pins, pin order and clock tree are held by the [frozen] table of
# signoff/tbu_b.toml.
B_TOP := $(B_OUT)/top
B_TOP_SYNTH := $(B_OUT)/top_synth
B_TOP_NETLIST := $(B_TOP_SYNTH)/tbu.v
B_TOP_SDC := $(STEPPING_B_SRC)/constraints/tbu_func.sdc
B_TOP_RTL_LIST = ls $(STEPPING_B_SRC)/rtl/common/*.sv $(STEPPING_B_SRC)/rtl/slice/*.sv $(STEPPING_B_SRC)/rtl/top/*.sv
B_TOP_FLOW_RESULTS = $(call flow-results,$(TOP_CONFIG),$(B_TOP)/flow)

$(B_TOP_NETLIST): DESIGN_NAME := tbu
$(B_TOP_NETLIST): VERILOG_FILES = $(shell $(B_TOP_RTL_LIST))
$(B_TOP_NETLIST): SDC_FILE := $(B_TOP_SDC)
$(B_TOP_NETLIST): LIB_FILES := $(SLOW_CELL_LIBS) $(B_SLICE)/tbu_slice_slow.lib
$(B_TOP_NETLIST): LEF_FILES := $(CELL_LEFS) $(B_SLICE)/tbu_slice.lef
$(B_TOP_NETLIST): DONT_USE_CELLS := $(SYNTH_DONT_USE)
$(B_TOP_NETLIST): SYNTH_BLACKBOXES := tbu_slice
$(B_TOP_NETLIST): SYNTH_REPORTS = $(@D)
$(B_TOP_NETLIST): override NUM_CORES := $(TOP_CORES)
$(B_TOP_NETLIST): $(B_TOP_SYNTH)/inputs.sha256
	$(run-synthesis)

$(B_TOP_SYNTH)/inputs.sha256: $(STEPPING_B_SRC)/patched.sha256 $(B_SLICE)/tbu_slice_slow.lib FORCE
	$(call content-stamp,$@,$$($(B_TOP_RTL_LIST)) $(B_TOP_SDC) $(SYNTH_SCRIPT) $(B_SLICE)/tbu_slice_slow.lib)

.PHONY: synth-top-b
synth-top-b: $(B_TOP_NETLIST)

# The ECO on the routed base top, timed with the stepping-B slice's views; the
# patched synthesis tells which tie cell each bit of the revision field reads
B_TOP_ECO := $(B_TOP)/eco
B_TOP_ECO_ODB := $(B_TOP_ECO)/tbu.odb
B_TOP_LIBS_SLOW = $(SLOW_CELL_LIBS) $(B_SLICE)/tbu_slice_slow.lib
B_TOP_LIBS_FAST = $(FAST_CELL_LIBS) $(B_SLICE)/tbu_slice_fast.lib

# Top nets that cross the shapes that the stepping-B slice's abstract adds to
# the base one, within 0.1 um, and those shapes over every slice
$(B_TOP_ECO)/conflicts.txt $(B_TOP_ECO)/new_shapes.txt: $(TOP_FINAL)/tbu.def $(B_SLICE)/tbu_slice.lef flow/stepping_b/abstract_conflicts.py
	mkdir -p $(B_TOP_ECO)
	$(PYTHON) flow/stepping_b/abstract_conflicts.py $(TOP_FINAL)/tbu.def $(SLICE_VIEWS)/tbu_slice.lef $(B_SLICE)/tbu_slice.lef 0.1 \
	  $(B_TOP_ECO)/conflicts.txt $(B_TOP_ECO)/new_shapes.txt | tee $(B_TOP_ECO)/conflicts.log

$(B_TOP_ECO)/inputs.sha256: FORCE $(TOP_RESULTS)/5_route.odb $(B_TOP_NETLIST) $(B_SLICE)/tbu_slice_slow.lib $(B_SLICE)/tbu_slice_fast.lib \
  $(B_TOP_ECO)/conflicts.txt
	$(call content-stamp,$@,$(TOP_RESULTS)/5_route.odb $(B_TOP_NETLIST) $(B_TOP_SDC) $(B_SLICE)/tbu_slice_slow.lib \
	  $(B_SLICE)/tbu_slice_fast.lib $(B_TOP_ECO)/conflicts.txt $(B_TOP_ECO)/new_shapes.txt flow/stepping_b/top_eco.tcl)

$(B_TOP_ECO_ODB) $(B_TOP)/tbu.def: override NUM_CORES := $(TOP_CORES)
$(B_TOP_ECO_ODB): $(B_TOP_ECO)/inputs.sha256
	mkdir -p $(B_TOP_ECO)
	SLOW_LIB_FILES='$(B_TOP_LIBS_SLOW)' FAST_LIB_FILES='$(B_TOP_LIBS_FAST)' \
	ECO_BASE_ODB=$(TOP_RESULTS)/5_route.odb ECO_SDC=$(B_TOP_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	ECO_NETLIST=$(B_TOP_NETLIST) REVISION_TIES='$(call config-value,$(TOP_CONFIG),REVISION_TIES)' \
	REVISION_BITS=$(call config-value,$(TOP_CONFIG),REVISION_BITS) \
	MIN_ROUTING_LAYER=$(call config-value,$(TOP_CONFIG),MIN_ROUTING_LAYER) \
	MAX_ROUTING_LAYER=$(call config-value,$(TOP_CONFIG),MAX_ROUTING_LAYER) \
	MIN_CLK_ROUTING_LAYER=$(call config-value,$(TOP_CONFIG),MIN_CLK_ROUTING_LAYER) \
	ECO_CONFLICT_NETS=$(B_TOP_ECO)/conflicts.txt ECO_NEW_SHAPES=$(B_TOP_ECO)/new_shapes.txt \
	ECO_DIR=$(B_TOP_ECO) ECO_PLACED_ODB=$(B_TOP_ECO)/placed.odb ECO_ODB=$@.tmp \
	$(call run-pnr-script,flow/stepping_b/top_eco.tcl,$(B_TOP_ECO)/eco.log)
	mv $@.tmp $@
	grep -E '^(ECO|\[INFO DRT-0199\])' $(B_TOP_ECO)/eco.log

.PHONY: eco-top-b
eco-top-b: $(B_TOP_ECO_ODB)

$(B_TOP)/tbu.def: $(B_TOP_ECO_ODB)
	mkdir -p $(@D)
	FINAL_ODB=$< FINAL_DEF=$@.tmp FLOW_HOME=$(FLOW_HOME) \
	$(call run-pnr-script,flow/common/write_final.tcl,$(B_TOP)/def.log)
	mv $@.tmp $@

$(B_TOP)/tbu.gds: $(B_TOP)/tbu.def $(B_SLICE)/tbu_slice.gds $(B_SLICE)/tbu_slice.lef
	mkdir -p $(B_TOP_FLOW_RESULTS) $(subst /results/,/logs/,$(B_TOP_FLOW_RESULTS))
	cp $< $(B_TOP_FLOW_RESULTS)/6_final.def
	$(call run-flow,$(TOP_CONFIG),$(B_TOP)/flow,do-gds,SLICE_VIEWS=$(B_SLICE) ADDITIONAL_GDS=$(B_SLICE)/tbu_slice.gds) \
	  > $(B_TOP)/gds.log 2>&1 || { tail -30 $(B_TOP)/gds.log; exit 1; }
	! grep -E '^\[ERROR\]' $(B_TOP)/gds.log
	cp $(B_TOP_FLOW_RESULTS)/6_final.gds $@

.PHONY: final-top-b
final-top-b: $(B_TOP_NETLIST) $(B_TOP)/tbu.def $(B_TOP)/tbu.gds
