# Stepping B: the base sources with eco/stepping_b.patch applied, in a copy
# under build/, so that the base design's own files stay as they are.
#
#   make stepping-b-src    build/stepping_b/src: rtl, tb, model, tests, designs, constraints
#                          and scripts of the base, patched
#   make bench-b           every bench test on the patched copy, against stepping B's
#                          expected results
#   make bench-netlist-b   bench tests on the patched top RTL with every slice as the
#                          stepping-B slice's final netlist (BENCH_NETLIST_DEF)

STEPPING_B := build/stepping_b
STEPPING_B_SRC := $(STEPPING_B)/src
STEPPING_B_PATCH := eco/stepping_b.patch
STEPPING_B_COPIED := rtl tb model tests designs constraints scripts

.PHONY: stepping-b-src
stepping-b-src: $(STEPPING_B_SRC)/patched.sha256

# Copied and patched again whenever the content of the base or the patch changes
$(STEPPING_B_SRC)/patched.sha256: FORCE
	@mkdir -p $(STEPPING_B)
	@find $(STEPPING_B_COPIED) $(STEPPING_B_PATCH) -type f -print0 | sort -z | xargs -0 sha256sum > $(STEPPING_B)/inputs.sha256.new
	@if cmp -s $(STEPPING_B)/inputs.sha256.new $@; then \
	  rm $(STEPPING_B)/inputs.sha256.new; \
	else \
	  rm -rf $(STEPPING_B_SRC) && mkdir -p $(STEPPING_B_SRC) && \
	  cp -r $(STEPPING_B_COPIED) $(STEPPING_B_SRC)/ && \
	  patch -s -p1 -d $(STEPPING_B_SRC) < $(STEPPING_B_PATCH) && \
	  mv $(STEPPING_B)/inputs.sha256.new $@ && \
	  echo "patched copy in $(STEPPING_B_SRC)"; \
	fi

# Run the bench on the patched copy against stepping B's expected results
.PHONY: bench-b
bench-b: stepping-b-src
	cd $(STEPPING_B_SRC) && STEPPING=B scripts/run_bench.sh

# Bench tests on the patched top RTL with all eight slices as the netlist of
# the stepping-B slice's final DEF, against stepping B's expected results. The
# netlist is written from the DEF on every run; the bench is built again only
# when the netlist or a source changes (about 15 minutes). BENCH_NETLIST_EDIT
# names an edit script run on the layout before its netlist is written, for
# the failing case (doc/verification.rst, Bench on the slice netlist).
BENCH_NETLIST_DEF ?= $(STEPPING_B)/slice/tbu_slice.def
BENCH_NETLIST_DIR ?= build/bench_netlist_b
BENCH_NETLIST_TESTS ?= discard
BENCH_NETLIST_EDIT ?=
BENCH_NETLIST_JOBS ?= 4
BENCH_NETLIST_RUN_ARGS ?= +verilator+rand+reset+2 +verilator+seed+11

.PHONY: bench-netlist-b
bench-netlist-b: stepping-b-src $(MEASURE_CELL_MODELS)
	LEF_FILES='$(MEASURE_LEFS)' NETLIST_EDIT='$(BENCH_NETLIST_EDIT)' BENCH_JOBS=$(BENCH_NETLIST_JOBS) \
	RUN_ARGS='$(BENCH_NETLIST_RUN_ARGS)' scripts/run_bench_netlist.sh $(BENCH_NETLIST_DEF) $(MEASURE_CELL_MODELS) \
	  $(STEPPING_B_SRC) B $(BENCH_NETLIST_DIR) $(BENCH_NETLIST_TESTS)
