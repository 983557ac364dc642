# Stepping B: the functional ECO on the routed base slice, and the top with
# the stepping-B slice in place of the base one

# Synthesis of the patched slice RTL, with the script and settings of the base
B_SLICE_SYNTH := $(STEPPING_B)/synth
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
B_RESERVES := $(STEPPING_B)/reserves/reserves.txt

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
