# Project measurements beside the sign-off command: the targets of the
# specification that it does not measure, and the scan, four-state and flat
# timing checks. Each prints 'MEASURE name value limit PASS|FAIL' and writes
# its report under build/measure. Include after flow/flow.mk.

MEASURE_DIR := build/measure

# Inputs: the final DEFs of the flow, and the whole sign-off runs of both
# levels (make signoff's whole runs, or make release's release runs, which
# are whole runs too), which hold layout/final.v and parasitics/CORNER.spef
MEASURE_SLICE_DEF ?= build/tbu_slice/final/tbu_slice.def
MEASURE_TOP_DEF ?= build/tbu/final/tbu.def
MEASURE_SLICE_RUN ?= build/signoff/tbu_slice
MEASURE_TOP_RUN ?= build/signoff/tbu

# Limits: the specification's, or tighter ones to see a check fail
MEASURE_VT_LIMIT ?= 28
MEASURE_IDLE_LIMIT ?= 15
MEASURE_CHAIN_LIMIT ?= 500
MEASURE_SLACK_LIMIT ?= 0
MEASURE_XPROP_CYCLES ?= 1000

# Another slice netlist for the scan check (default: the final DEF's), and
# RTL files that stand in for those of the same name in the four-state run
MEASURE_SCAN_NETLIST ?=
MEASURE_XPROP_REPLACE ?=
# A Tcl script run after each mode's constraints in the flat timing check,
# for its failing case (doc/verification.rst, Flat timing)
MEASURE_FLAT_EDIT ?=
# The slice's abstract for the top's DEF, and bench arguments of the power run
MEASURE_SLICE_LEF ?= build/tbu_slice/views/tbu_slice.lef
MEASURE_BENCH_ARGS ?=

MEASURE_LEFS = $(CELL_LEFS) $(SRAM_LEFS)
MEASURE_CELL_MODELS := $(MEASURE_DIR)/cells/cells.v
MEASURE_BENCH := tb/tb_pkg.sv tb/tb_clock.sv tb/tb_apb_master.sv tb/tb_prim_source.sv tb/tb_axi_memory.sv \
  tb/tb_axi_checker.sv tb/tb_write_scoreboard.sv tb/tb_replay_sink.sv tb/tb_replay_scoreboard.sv \
  tb/tb_latency_monitor.sv tb/tb_watchdog.sv tb/tbu_tb.sv

.PHONY: measure measure-b measure-vt measure-idle measure-scan measure-xprop measure-flat

measure: measure-vt measure-scan measure-scan-top measure-xprop measure-idle measure-flat

# The same in two parts, for a cycle that starts each as soon as its inputs
# exist: measure-layout reads the final DEFs alone (Vt share, scan shift,
# four-state reset check), measure-runs reads the sign-off runs of both levels
# too (idle power, flat timing)
.PHONY: measure-layout measure-runs
measure-layout: measure-vt measure-scan measure-scan-top measure-xprop
measure-runs: measure-idle measure-flat

# Simulation models of the cells, from the Liberty functions of every threshold
$(MEASURE_CELL_MODELS): $(TYPICAL_CELL_LIBS)
	@echo "writing the cell models from the typical Liberty files to $@"
	@mkdir -p $(@D)
	@TMPDIR=/tmp yosys -q -p '$(foreach lib,$(TYPICAL_CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.tmp' \
	  > $(@D)/yosys.log 2>&1 || { tail -20 $(@D)/yosys.log; exit 1; }
	@mv $@.tmp $@

# SLVT share of the logic cells at each level, at most 28%
measure-vt:
	@mkdir -p $(MEASURE_DIR)
	@tclsh scripts/measure_vt.tcl $(MEASURE_VT_LIMIT) $(MEASURE_DIR)/vt.rpt \
	  '$(MEASURE_LEFS) $(MEASURE_SLICE_LEF)' \
	  slice $(MEASURE_SLICE_DEF) 8 top $(MEASURE_TOP_DEF) 1

# Scan shift through every chain, at most 500 flops a chain: the slice's 16
# chains in the slice netlist, and the unit's 144 in the top netlist with
# every slice bound to the slice netlist. The netlists are written from the
# final DEFs on every run and replaced only where they changed, so that a
# bench is built again only for a new layout.
MEASURE_SCAN_WORK := $(MEASURE_DIR)/scan
MEASURE_SCAN_SLICE := $(or $(MEASURE_SCAN_NETLIST),$(MEASURE_SCAN_WORK)/tbu_slice.v)
MEASURE_SCAN_TOP := $(MEASURE_SCAN_WORK)/top/tbu.v

# An edit script run on the top's layout before its netlist is written, for
# the check's failing case (doc/verification.rst, Scan shift)
MEASURE_SCAN_TOP_EDIT ?=

# Write the netlist $@ from DEF $(2) with LEFs $(1) and edit script $(3);
# $(4) names the measurement that fails without it
measure-netlist = mkdir -p $(@D); echo "writing $@ from $(2)"; \
  [ -s "$(2)" ] || { echo "no DEF: $(2)"; echo "MEASURE $(4) none $(MEASURE_CHAIN_LIMIT) FAIL"; exit 1; }; \
  LEF_FILES='$(1)' DEF=$(2) NETLIST=$@.new NETLIST_EDIT='$(3)' \
  openroad -no_init -no_splash -threads 4 -exit scripts/def_netlist.tcl > $@.log 2>&1 && [ -s $@.new ] \
  || { tail -20 $@.log; echo "MEASURE $(4) none $(MEASURE_CHAIN_LIMIT) FAIL"; exit 1; }; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: measure-scan-top measure-netlists
measure-netlists:

$(MEASURE_SCAN_WORK)/tbu_slice.v: measure-netlists
	@$(call measure-netlist,$(MEASURE_LEFS),$(MEASURE_SLICE_DEF),,scan)

$(MEASURE_SCAN_TOP): measure-netlists
	@$(call measure-netlist,$(MEASURE_LEFS) $(MEASURE_SLICE_LEF),$(MEASURE_TOP_DEF),$(MEASURE_SCAN_TOP_EDIT),scan_top)

measure-scan: $(MEASURE_CELL_MODELS) $(MEASURE_SCAN_SLICE)
	@LEF_FILES='$(MEASURE_LEFS)' scripts/measure_scan.sh $(MEASURE_SCAN_SLICE) \
	  $(MEASURE_CELL_MODELS) $(MEASURE_CHAIN_LIMIT) $(MEASURE_SCAN_WORK)

measure-scan-top: $(MEASURE_CELL_MODELS) $(MEASURE_SCAN_SLICE) $(MEASURE_SCAN_TOP)
	@LEF_FILES='$(MEASURE_LEFS)' SLICE_LEF=$(MEASURE_SLICE_LEF) scripts/measure_scan_top.sh $(MEASURE_SCAN_TOP) \
	  $(MEASURE_SCAN_SLICE) $(MEASURE_CELL_MODELS) $(MEASURE_CHAIN_LIMIT) $(MEASURE_SCAN_WORK)/top

# Control outputs known after the shortest resets, in four states
measure-xprop:
	@tools/measure_xprop.sh $(MEASURE_DIR)/xprop $(MEASURE_XPROP_CYCLES) $(MEASURE_XPROP_REPLACE)

# Idle power over full-load power of the unit's standard cells, the top and
# its eight slices together, at most 15%
measure-idle: $(MEASURE_CELL_MODELS)
	@TYPICAL_LIBS='$(TYPICAL_CELL_LIBS)' SRAM_LIBS='$(SRAM_LIBS)' BENCH='$(MEASURE_BENCH)' BENCH_ARGS='$(MEASURE_BENCH_ARGS)' \
	  scripts/measure_idle.sh $(MEASURE_TOP_RUN) $(MEASURE_SLICE_RUN) $(MEASURE_TOP_DEF) $(MEASURE_SLICE_DEF) \
	  $(MEASURE_CELL_MODELS) $(MEASURE_IDLE_LIMIT) $(MEASURE_DIR)/idle

# Flat timing of the top with its eight slices, in both modes, between
# registers and on the top's port paths
measure-flat:
	@SLOW_LIBS='$(SLOW_CELL_LIBS)' FAST_LIBS='$(FAST_CELL_LIBS)' SRAM_LIBS='$(SRAM_LIBS)' PNR_EXE=$(PNR_EXE) \
	  FLAT_EDIT='$(MEASURE_FLAT_EDIT)' \
	  scripts/measure_flat.sh $(MEASURE_TOP_RUN) $(MEASURE_SLICE_RUN) $(MEASURE_SLACK_LIMIT) $(MEASURE_DIR)/flat

# The same measurements on stepping B: its slice from the ECO, its top (the
# base top's layout with the stepping-B slice), their whole sign-off runs, the
# bench's stepping-B results, and the patched RTL in the four-state run
STEPPING_B_XPROP_RTL = $(addprefix build/stepping_b/src/rtl/slice/,walker.sv zstate.sv tbu_slice.sv)

.PHONY: measure-b-layout measure-b-runs
MEASURE_B_SETTINGS = MEASURE_DIR=build/measure_b \
  MEASURE_SLICE_DEF=build/stepping_b/slice/tbu_slice.def MEASURE_TOP_DEF=build/stepping_b/top/tbu.def \
  MEASURE_SLICE_RUN=build/signoff/tbu_slice_b MEASURE_TOP_RUN=build/signoff/tbu_b \
  MEASURE_SLICE_LEF=build/stepping_b/slice/tbu_slice.lef MEASURE_BENCH_ARGS=+stepping=B \
  MEASURE_XPROP_REPLACE='$(STEPPING_B_XPROP_RTL)'

measure-b:
	$(MAKE) --no-print-directory measure $(MEASURE_B_SETTINGS)

measure-b-layout:
	$(MAKE) --no-print-directory measure-layout $(MEASURE_B_SETTINGS)

measure-b-runs:
	$(MAKE) --no-print-directory measure-runs $(MEASURE_B_SETTINGS)
