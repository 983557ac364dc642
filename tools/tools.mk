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

# Run OpenROAD-flow-scripts targets: $(call run-flow,CONFIG,WORK_HOME,TARGETS[,SETTINGS]).
# The netlist comes from synthesis, so the flow's own synthesis results are
# taken as up to date (-o), or each call would redo every stage. SETTINGS
# are further variables of the flow, as NAME=VALUE.
flow-results = $(2)/results/asap7/$(notdir $(patsubst %/,%,$(dir $(1))))/base
define run-flow
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(1) WORK_HOME=$(2) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) $(4) \
  -o $(call flow-results,$(1),$(2))/1_2_yosys.v \
  -o $(call flow-results,$(1),$(2))/1_2_yosys.sdc \
  $(3)
endef

# Copy the synthesis netlist into the flow's first stage:
# $(call run-flow-synth,CONFIG,WORK_HOME[,SETTINGS])
define run-flow-synth
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(1) WORK_HOME=$(2) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) $(3) \
  do-yosys-canonicalize do-yosys do-1_synth
endef

# Prove a netlist equal to its RTL:
# $(call run-equivalence,FOLDER,TOP,RTL,NETLIST,LIBS,STAGES,REMOVED_PORTS,CONSTANTS,CLOCKS)
# The reference is written from the RTL without the removed output ports (the
# netlist must lack them too), and the stages of the netlist's own synthesis
# guide the proof. eqcheck refuses paths through links and inputs in its
# working folder, so it runs in the real path of FOLDER with the inputs in
# FOLDER/in. An x in the RTL (findings x, undriven, full_case, parallel_case)
# lets the netlist take any value there. Only exit code 0 is a proof.
define run-equivalence
rm -rf $(1)
mkdir -p $(1)/in
$(SYNTH_EXE) ref --top $(2) $(addprefix --lib ,$(5)) $(addprefix --remove-port ,$(7)) \
  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 \
  || { tail -20 $(1)/ref.log; exit 1; }
cp $(4) $(1)/in/net.v
cp -r $(6) $(1)/in/stages
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(2)'"; \
  echo "verilog_design2_top: '$(2)'"; \
  echo "liberty_files: [$(call quoted-list,$(abspath $(5)))]"; \
  echo "mode: replace"; \
  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.findings; then \
    echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
  echo "coarse_cells: true"; \
  echo "clock: [$(call quoted-list,$(9))]"; \
  echo "constants: {$(8)}"; \
  echo "hints: ['in/stages']"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'eqcheck.log'"; \
  echo "threads: $(NUM_CORES)"; \
  echo "budget_wall_s: 1800"; } > $(1)/job.yaml
cd $$(realpath $(1)) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
  grep -E 'Verdict|diagnosis' run.log | cut -c1-400; exit $$status
endef

# Words as a YAML list: 'a', 'b'
comma := ,
empty :=
space := $(empty) $(empty)
quoted-list = $(subst $(space),$(comma)$(space),$(strip $(foreach word,$(1),'$(word)')))

# Run a script of OpenROAD commands: $(call run-pnr-script,SCRIPT,LOG)
define run-pnr-script
$(PNR_EXE) -no_init -threads $(NUM_CORES) -exit $(1) > $(2) 2>&1 \
  || { tail -30 $(2); exit 1; }
endef

endif
