# Tile binning unit: build, test and sign-off

SHELL := /bin/bash
PYTHON ?= python3

include flow/flow.mk
include measure.mk
# Stepping B's patched sources; the base builds without them
-include eco/eco.mk
include flow/handoff.mk
include flow/stepping_b.mk

.PHONY: help cases bench bench-4state unit-apb check-design ci early signoff-slice signoff-top signoff clean

help:
	@echo "make cases          regenerate tests/cases from the reference model"
	@echo "make bench          run every bench test on the RTL (Verilator)"
	@echo "make bench-4state   run every bench test in the four-state simulator"
	@echo "make unit-apb       the top's APB unit bench on the base RTL and on stepping B's patched copy"
	@echo "make bench-netlist-b   the discard run on stepping B's top RTL with every slice as its final netlist"
	@echo "make check-design   sign-off checks lock, design and bench at both levels"
	@echo "make ci             the CI suite (README: Tests)"
	@echo "make ci-flow ci-equivalence ci-early   the CI suite's flow, equivalence and early steps"
	@echo "make check-floorplan                placed layout against the floorplan and scan targets"
	@echo "make final-slice final-top          final DEF, GDS and the slice's views"
	@echo "make synth-slice place-slice synth-top place-top   implementation stages"
	@echo "make measure        the project's own measurements (measure.mk)"
	@echo "make handoff        GDS, LEF, Liberty, netlists, SPEF and SDC of both revisions (handoff-base, handoff-b)"
	@echo "make reserves-b synth-slice-b eco-slice-b final-top-b   stepping B: reserves, synthesis, the ECO on the routed slice, the top (flow/stepping_b.mk)"
	@echo "make -j4 signoff    every level of both revisions from a clean checkout to sign-off, one run at a time"
	@echo "make -j4 release    the same, then the release run of every level"

# Reference model and bench
cases:
	$(PYTHON) model/gen_cases.py tests/cases

bench:
	scripts/run_bench.sh

bench-4state:
	tools/bench_4state.sh

# The top's APB unit bench on both revisions: each reads its own ID
unit-apb: stepping-b-src
	scripts/run_unit_apb.sh rtl A
	scripts/run_unit_apb.sh $(STEPPING_B_SRC)/rtl B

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
  runs/pictures/tbu_placed.png runs/pictures/tbu_routed.png runs/pictures/tbu_slice_b_routed.png \
  runs/pictures/tbu_sixth_routed.png runs/pictures/tbu_b_routed.png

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
# The base top built from base inputs (run sixth-layouts) and the stepping-B
# top made by ECO on it (run stepping-b-top-eco); tbu_routed.png is release 1.0's
runs/pictures/tbu_sixth_routed.png: $(TOP_FINAL)/tbu.def
	$(call PICTURE,$(SLICE_VIEWS)/tbu_slice.lef,500)
runs/pictures/tbu_b_routed.png: $(STEPPING_B)/top/tbu.def
	$(call PICTURE,$(SLICE_VIEWS)/tbu_slice.lef,500)

# Pictures of release 1.2, with the signal routing left out so that the
# highlighted cells show: the routed base slice and top with every spare cell
# highlighted (at the top: the groups in the spine band, none in a channel or
# the die-edge margin), the stepping-B slice with the spares that its
# change took (the ECO's map, build/stepping_b/eco/eco.txt), and the
# stepping-B top with the revision field's tie cells
.PHONY: pictures-spares picture-spares-slice picture-spares-top picture-spares-slice-b picture-ties-top-b
pictures-spares: picture-spares-slice picture-spares-top picture-spares-slice-b picture-ties-top-b
picture-spares-slice: runs/pictures/tbu_slice_spares.png
picture-spares-top: runs/pictures/tbu_spares.png
picture-spares-slice-b: runs/pictures/tbu_slice_b_spares_taken.png
picture-ties-top-b: runs/pictures/tbu_b_rev_ties.png

runs/pictures/tbu_slice_spares.png: $(SLICE_FINAL)/tbu_slice.def
	HIGHLIGHT='spare_*' HIDE_NETS=1 $(call PICTURE,,700)

runs/pictures/tbu_spares.png: $(TOP_FINAL)/tbu.def
	HIGHLIGHT='spare_*' HIDE_NETS=1 $(call PICTURE,$(SLICE_VIEWS)/tbu_slice.lef,700)

$(STEPPING_B)/eco/taken.txt: $(STEPPING_B)/eco/tbu_slice.odb
	sed -n 's/^ECO map: .*-> *\(spare_[^ ]*\).*/\1/p' $(STEPPING_B)/eco/eco.txt > $@
	test -s $@

runs/pictures/tbu_slice_b_spares_taken.png: $(STEPPING_B)/slice/tbu_slice.def $(STEPPING_B)/eco/taken.txt
	HIGHLIGHT_FILE=$(STEPPING_B)/eco/taken.txt HIDE_NETS=1 $(call PICTURE,,700)

# The stepping-B top after its change in metal: the revision field's 32 tie
# cells highlighted, at the APB read logic under the central channel
runs/pictures/tbu_b_rev_ties.png: $(STEPPING_B)/top/tbu.def
	HIGHLIGHT='u_apb_regs.u_rev_ties.*' HIDE_NETS=1 $(call PICTURE,$(STEPPING_B)/slice/tbu_slice.lef,700)

# Every level of both revisions from the sources to sign-off, then the
# project's own measurements. The layouts are built in order (slice, top,
# stepping-B slice by ECO, stepping-B top); the stages of one layout run one
# after another (-j1), each on its level's pinned threads.
#
# A level's sign-off run starts once its layout is built and, for a top, once
# the run of its slice has ended: the top's levels check reads the slice's own
# run, and its power, IR drop and record read the slice's power from it.
# The runs go one at a time (SIGNOFF_SLOTS = 1): a whole top run holds 10 to
# 13 GB in its main process and up to 7 GB more in each routing tile that it
# checks. SIGNOFF_SLOTS = 2 lets two runs go side by side: a slice beside a
# top fits in 47 GB, but the two tops side by side with a slice's release run
# beside them reached 43 GB in run release-1.1, and the out-of-memory killer
# stopped one of them. So a top's run, whole or release, also holds the lock
# build/signoff.top while it runs: two top runs never go side by side, and
# with SIGNOFF_SLOTS = 2 a slice's run may go beside a top's.
# SIGNOFF_JOBS sets each run's parallel jobs (the DRC windows, mostly).
# SIGNOFF_ARGS goes to every whole run, and SIGNOFF_RECORD=1 adds --record
# (each recording run rewrites runs/signoff.csv at its end).
#
#   make signoff    the four whole runs (build/signoff/NAME), then the measurements
#                   and the proof of the routed slice against the RTL
#   make release    the four release runs (build/signoff/NAME.release), a top's
#                   after its slice's, on the layouts that make signoff built
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 8
SIGNOFF_SLOTS ?= 1
SIGNOFF_RECORD ?=
signoff-run = scripts/signoff_slot.sh $(SIGNOFF_SLOTS) signoff run $(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)$(if $(SIGNOFF_RECORD), --record)
signoff-top-lock = mkdir -p build && flock build/signoff.top
signoff-release-run = scripts/signoff_slot.sh $(SIGNOFF_SLOTS) signoff run $(1) -j $(SIGNOFF_JOBS) --release --out build/signoff/$(basename $(notdir $(1))).release

.PHONY: layout-slice layout-top layout-slice-b layout-top-b
.PHONY: signoff-slice-run signoff-top-run signoff-slice-b-run signoff-top-b-run
.PHONY: release-slice-run release-top-run release-slice-b-run release-top-b-run release

layout-slice:
	$(MAKE) -j1 synth-slice floorplan-slice place-slice cts-slice route-slice final-slice

layout-top: layout-slice
	$(MAKE) -j1 synth-top floorplan-top place-top cts-top route-top final-top

layout-slice-b: layout-slice
	$(MAKE) -j1 stepping-b-src eco-slice-b

layout-top-b: layout-top layout-slice-b
	$(MAKE) -j1 final-top-b

signoff-slice-run: layout-slice
	$(call signoff-run,signoff/tbu_slice.toml)

signoff-top-run: layout-top signoff-slice-run
	$(signoff-top-lock) $(call signoff-run,signoff/tbu.toml)

signoff-slice-b-run: layout-slice-b
	$(call signoff-run,signoff/tbu_slice_b.toml)

signoff-top-b-run: layout-top-b signoff-slice-b-run
	$(signoff-top-lock) $(call signoff-run,signoff/tbu_b.toml)

signoff: signoff-slice-run signoff-top-run signoff-slice-b-run signoff-top-b-run
	$(MAKE) -j2 measure measure-b
	$(MAKE) equiv-slice-final
	$(MAKE) bench-netlist-b

# The release runs judge the layouts that make signoff built, and rebuild
# nothing: the flow's stages would be entered again while a run reads them
release-slice-run:
	$(call signoff-release-run,signoff/tbu_slice.toml)

release-top-run: release-slice-run
	$(signoff-top-lock) $(call signoff-release-run,signoff/tbu.toml)

release-slice-b-run:
	$(call signoff-release-run,signoff/tbu_slice_b.toml)

release-top-b-run: release-slice-b-run
	$(signoff-top-lock) $(call signoff-release-run,signoff/tbu_b.toml)

release: release-slice-run release-top-run release-slice-b-run release-top-b-run
