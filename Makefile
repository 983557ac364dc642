# Tile binning unit: build, test and sign-off

SHELL := /bin/bash
PYTHON ?= python3

include flow/flow.mk
include measure.mk
include eco/eco.mk
include flow/handoff.mk
include flow/stepping_b.mk

.PHONY: help cases bench bench-4state check-design ci early signoff-slice signoff-top signoff clean

help:
	@echo "make cases          regenerate tests/cases from the reference model"
	@echo "make bench          run every bench test on the RTL (Verilator)"
	@echo "make bench-4state   run every bench test in the four-state simulator"
	@echo "make check-design   sign-off checks lock, design and bench at both levels"
	@echo "make ci             the CI suite (README: Tests)"
	@echo "make ci-flow ci-equivalence ci-early   the CI suite's flow, equivalence and early steps"
	@echo "make check-floorplan                placed layout against the floorplan and scan targets"
	@echo "make final-slice final-top          final DEF, GDS and the slice's views"
	@echo "make synth-slice place-slice synth-top place-top   implementation stages"
	@echo "make measure        the project's own measurements (measure.mk)"
	@echo "make handoff        GDS, LEF, Liberty, netlists, SPEF and SDC of both revisions (handoff-base, handoff-b)"
	@echo "make reserves-b synth-slice-b eco-slice-b final-top-b   stepping B: reserves, synthesis, the ECO on the routed slice, the top (flow/stepping_b.mk)"
	@echo "make -j4 signoff    every level of both revisions from a clean checkout to sign-off"

# Reference model and bench
cases:
	$(PYTHON) model/gen_cases.py tests/cases

bench:
	scripts/run_bench.sh

bench-4state:
	tools/bench_4state.sh

# Sign-off checks on the sources alone
check-design:
	signoff run signoff/tbu.toml --only lock,design,bench --out build/signoff/tbu.design
	signoff run signoff/tbu_slice.toml --only lock,design,bench --out build/signoff/tbu_slice.design

ci:
	scripts/ci.sh

clean:
	rm -rf build/*

# Layout pictures for runs/pictures, drawn from the placed and final DEFs
PICTURE = DEF=$< PNG=$@ HEIGHT_PX=$(2) EXTRA_LEFS='$(1)' FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
  openroad -no_init -exit scripts/layout_picture.tcl > $@.log 2>&1 && rm -f $@.log

.PHONY: pictures
pictures: runs/pictures/tbu_slice_placed.png runs/pictures/tbu_slice_routed.png \
  runs/pictures/tbu_placed.png runs/pictures/tbu_routed.png runs/pictures/tbu_slice_b_routed.png

runs/pictures/tbu_slice_placed.png: $(SLICE_WORK)/place/tbu_slice.def
	$(call PICTURE,,480)
runs/pictures/tbu_slice_routed.png: $(SLICE_FINAL)/tbu_slice.def
	$(call PICTURE,,480)
runs/pictures/tbu_slice_b_routed.png: $(STEPPING_B)/slice/tbu_slice.def
	$(call PICTURE,,480)
runs/pictures/tbu_placed.png: $(TOP_WORK)/place/tbu.def
	$(call PICTURE,$(SLICE_VIEWS)/tbu_slice.lef,500)
runs/pictures/tbu_routed.png: $(TOP_FINAL)/tbu.def
	$(call PICTURE,$(SLICE_VIEWS)/tbu_slice.lef,500)

# Every level of both revisions from the sources to sign-off, then the
# project's own measurements. The layouts are built in order (slice, top,
# stepping-B slice by ECO, stepping-B top), and each level's sign-off run
# starts once its layout is built, beside the next layout: make -j4 signoff.
# The stages of one layout run one after another (-j1), each on its level's
# pinned threads.
# SIGNOFF_ARGS goes to every run (--release for a release), SIGNOFF_RECORD=1
# adds --record, and SIGNOFF_SERIAL=1 runs the sign-off runs one at a time
# (each recording run rewrites runs/signoff.csv at its end). SIGNOFF_JOBS sets
# each run's parallel jobs.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 6
SIGNOFF_RECORD ?=
SIGNOFF_SERIAL ?=
signoff-run = $(if $(SIGNOFF_SERIAL),flock build/signoff.lock )signoff run $(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)$(if $(SIGNOFF_RECORD), --record)

.PHONY: layout-slice layout-top layout-slice-b layout-top-b
.PHONY: signoff-slice-run signoff-top-run signoff-slice-b-run signoff-top-b-run

layout-slice:
	$(MAKE) -j1 synth-slice floorplan-slice place-slice cts-slice route-slice final-slice

layout-top: layout-slice layout-slice-b
	$(MAKE) -j1 synth-top floorplan-top place-top cts-top route-top final-top

layout-slice-b: layout-slice
	$(MAKE) -j1 stepping-b-src eco-slice-b

layout-top-b: layout-top layout-slice-b
	$(MAKE) -j1 final-top-b

signoff-slice-run: layout-slice
	@mkdir -p build
	$(call signoff-run,signoff/tbu_slice.toml)

signoff-top-run: layout-top
	@mkdir -p build
	$(call signoff-run,signoff/tbu.toml)

signoff-slice-b-run: layout-slice-b
	@mkdir -p build
	$(call signoff-run,signoff/tbu_slice_b.toml)

signoff-top-b-run: layout-top-b
	@mkdir -p build
	$(call signoff-run,signoff/tbu_b.toml)

signoff: signoff-slice-run signoff-top-run signoff-slice-b-run signoff-top-b-run
	$(MAKE) -j2 measure measure-b
