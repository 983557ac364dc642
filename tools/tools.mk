# Tool commands of the flow

ifndef TOOLS_MK
TOOLS_MK := 1

# Threads for every run, pinned so that runs can go side by side
NUM_CORES ?= 8

# Synthesis: gatesyn with the project's script
SYNTH_EXE ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# Place and route: laypnr, which takes OpenROAD's commands and runs the
# OpenROAD-flow-scripts stages
PNR_EXE ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Simulation and equivalence
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# Run synthesis for the target netlist $@. The rule sets DESIGN_NAME,
# VERILOG_FILES, SDC_FILE, LIB_FILES, LEF_FILES, DONT_USE_CELLS,
# SYNTH_BLACKBOXES and SYNTH_REPORTS as target variables.
define run-synthesis
mkdir -p $(@D) $(SYNTH_REPORTS)
TMPDIR=/tmp NUM_CORES=$(NUM_CORES) PLATFORM_DIR=$(PLATFORM_DIR) \
DESIGN_NAME='$(DESIGN_NAME)' VERILOG_FILES='$(VERILOG_FILES)' SDC_FILE='$(SDC_FILE)' \
LIB_FILES='$(LIB_FILES)' LEF_FILES='$(LEF_FILES)' DONT_USE_CELLS='$(DONT_USE_CELLS)' \
SYNTH_BLACKBOXES='$(SYNTH_BLACKBOXES)' SYNTH_NETLIST=$@.tmp SYNTH_REPORTS=$(SYNTH_REPORTS) \
$(SYNTH_EXE) $(SYNTH_SCRIPT) > $(SYNTH_REPORTS)/synth.log 2>&1 \
  || { tail -30 $(SYNTH_REPORTS)/synth.log; exit 1; }
mv $@.tmp $@
grep -E '^(ERROR|Warning)' $(SYNTH_REPORTS)/synth.log | sort | uniq -c | sort -rn | head -20 || true
endef

# Run OpenROAD-flow-scripts targets: $(call run-flow,CONFIG,WORK_HOME,TARGETS).
# The netlist comes from synthesis, so the flow's own synthesis results are
# taken as up to date (-o), or each call would redo every stage.
flow-results = $(2)/results/asap7/$(notdir $(patsubst %/,%,$(dir $(1))))/base
define run-flow
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(1) WORK_HOME=$(2) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) \
  -o $(call flow-results,$(1),$(2))/1_2_yosys.v \
  -o $(call flow-results,$(1),$(2))/1_2_yosys.sdc \
  $(3)
endef

# Copy the synthesis netlist into the flow's first stage
define run-flow-synth
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(1) WORK_HOME=$(2) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) \
  do-yosys-canonicalize do-yosys do-1_synth
endef

# Run a script of OpenROAD commands: $(call run-pnr-script,SCRIPT,LOG)
define run-pnr-script
$(PNR_EXE) -no_init -threads $(NUM_CORES) -exit $(1) > $(2) 2>&1 \
  || { tail -30 $(2); exit 1; }
endef

endif
