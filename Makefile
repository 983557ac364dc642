# Tile binning unit: build, test and sign-off

SHELL := /bin/bash
PYTHON ?= python3

include flow/flow.mk
include measure.mk
# Stepping B's patched sources; the base builds without them
-include eco/eco.mk
include flow/handoff.mk
include flow/stepping_b.mk
include flow/ci_top.mk

.PHONY: help cases bench bench-4state unit-apb check-design ci early signoff-slice signoff-top signoff clean

help:
	@echo "make cases          regenerate tests/cases from the reference model"
	@echo "make bench          run every bench test on the RTL (Verilator), and the binning rate bench"
	@echo "make bench-4state   run every bench test in the four-state simulator"
	@echo "make unit-apb       the top's APB unit bench on the base RTL and on stepping B's patched copy"
	@echo "make bench-netlist-b   the discard run on stepping B's top RTL with every slice as its final netlist"
	@echo "make check-design   sign-off checks lock, design and bench at both levels"
	@echo "make ci             the CI suite (README: Tests)"
	@echo "make ci-flow ci-equivalence ci-early   the CI suite's flow, equivalence and early steps"
	@echo "make check-floorplan                placed layout against the floorplan and scan targets"
	@echo "make final-slice final-top          final DEF, GDS and the slice's views"
	@echo "make synth-slice place-slice synth-top place-top   implementation stages"
	@echo "make measure        the project's own measurements (measure.mk; measure-layout, measure-runs, measure-b)"
	@echo "make handoff        GDS, LEF, Liberty, netlists, SPEF and SDC of both revisions (handoff-base, handoff-b)"
	@echo "make reserves-b synth-slice-b eco-slice-b final-top-b   stepping B: reserves, synthesis, the ECO on the routed slice, the top (flow/stepping_b.mk)"
	@echo "make -j4 signoff    every level of both revisions from a clean checkout to its whole sign-off run, and the measurements"
	@echo "make -j4 release    the release cycle from a clean checkout: recording runs, the release run of every level, the measurements"

# Reference model and bench
cases:
	$(PYTHON) model/gen_cases.py tests/cases

bench:
	scripts/run_bench.sh
	scripts/run_rate_bench.sh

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
  runs/pictures/tbu_chain_rate_routed.png runs/pictures/tbu_b_chain_rate_routed.png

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
# The base top and the stepping-B top made by ECO on it, as run merge-grant
# built them (runs/merge-grant.rst, Pictures); the pictures of earlier tops
# were drawn by the targets of their own commits (tbu_routed.png: release
# 1.0; tbu_sixth_routed.png, tbu_b_routed.png: release 1.3)
runs/pictures/tbu_chain_rate_routed.png: $(TOP_FINAL)/tbu.def
	$(call PICTURE,$(SLICE_VIEWS)/tbu_slice.lef,500)
runs/pictures/tbu_b_chain_rate_routed.png: $(STEPPING_B)/top/tbu.def
	$(call PICTURE,$(SLICE_VIEWS)/tbu_slice.lef,500)

# Pictures with the signal routing left out so that the highlighted cells
# show (the slices' as release 1.2 built them, the tops' as run merge-grant
# did): the routed base slice and top with every spare cell
# highlighted (at the top: the groups in the spine band, none in a channel or
# the die-edge margin), the stepping-B slice with the spares that its
# change took (the ECO's map, build/stepping_b/eco/eco.txt), and the
# stepping-B top with the revision field's tie cells
.PHONY: pictures-spares picture-spares-slice picture-spares-top picture-spares-slice-b picture-ties-top-b
pictures-spares: picture-spares-slice picture-spares-top picture-spares-slice-b picture-ties-top-b
picture-spares-slice: runs/pictures/tbu_slice_spares.png
picture-spares-top: runs/pictures/tbu_chain_rate_spares.png
picture-spares-slice-b: runs/pictures/tbu_slice_b_spares_taken.png
picture-ties-top-b: runs/pictures/tbu_b_chain_rate_rev_ties.png

runs/pictures/tbu_slice_spares.png: $(SLICE_FINAL)/tbu_slice.def
	HIGHLIGHT='spare_*' HIDE_NETS=1 $(call PICTURE,,700)

runs/pictures/tbu_chain_rate_spares.png: $(TOP_FINAL)/tbu.def
	HIGHLIGHT='spare_*' HIDE_NETS=1 $(call PICTURE,$(SLICE_VIEWS)/tbu_slice.lef,700)

$(STEPPING_B)/eco/taken.txt: $(STEPPING_B)/eco/tbu_slice.odb
	sed -n 's/^ECO map: .*-> *\(spare_[^ ]*\).*/\1/p' $(STEPPING_B)/eco/eco.txt > $@
	test -s $@

runs/pictures/tbu_slice_b_spares_taken.png: $(STEPPING_B)/slice/tbu_slice.def $(STEPPING_B)/eco/taken.txt
	HIGHLIGHT_FILE=$(STEPPING_B)/eco/taken.txt HIDE_NETS=1 $(call PICTURE,,700)

# The stepping-B top after its change in metal: the revision field's 32 tie
# cells highlighted, at the APB read logic under the central channel
runs/pictures/tbu_b_chain_rate_rev_ties.png: $(STEPPING_B)/top/tbu.def
	HIGHLIGHT='u_apb_regs.u_rev_ties.*' HIDE_NETS=1 $(call PICTURE,$(STEPPING_B)/slice/tbu_slice.lef,700)

# The base top with the slices' branch gates highlighted: at each
# column's clock tap on the spine's middle line, the two gates, their enable
# registers and the branch buffers (one row farther out) that drive the
# slices' clock pins; signal routing left out
.PHONY: picture-slice-gates
picture-slice-gates: runs/pictures/tbu_chain_rate_slice_gates.png

$(TOP_WORK)/slice_gates.txt: $(TOP_FINAL)/tbu.def
	awk '/^COMPONENTS/ {on = 1} /^END COMPONENTS/ {on = 0} on && $$1 == "-" && ($$2 ~ /^u_slice_gates[.]/ || $$2 ~ /^clk_slice_/) {print $$2}' $< > $@
	test $$(wc -l < $@) -eq 24

runs/pictures/tbu_chain_rate_slice_gates.png: $(TOP_FINAL)/tbu.def $(TOP_WORK)/slice_gates.txt
	HIGHLIGHT_FILE=$(TOP_WORK)/slice_gates.txt HIDE_NETS=1 $(call PICTURE,$(SLICE_VIEWS)/tbu_slice.lef,700)

# Every level of both revisions from the sources to sign-off, and the
# project's own measurements. The layouts are built in order (slice, top,
# stepping-B slice by ECO, stepping-B top); the stages of one layout run one
# after another (-j1), each on its level's pinned threads.
#
# A level's sign-off run starts once its layout is built and, for a top, once
# the run of its slice has ended: the top's levels check reads the slice's own
# run, and its power, IR drop and record read the slice's power from it (the
# newest run under build/signoff that judged the slice's GDS and says PASS).
# The runs go one at a time (SIGNOFF_SLOTS = 1): a whole top run holds 10 to
# 13 GB in its main process and up to 7 GB more in each routing tile that it
# checks. SIGNOFF_SLOTS = 2 lets two runs go side by side: a slice beside a
# top fits in 47 GB, but the two tops side by side with a slice's release run
# beside them reached 43 GB in run release-1.1, and the out-of-memory killer
# stopped one of them. So every run of a top, whole, recording or release,
# also holds the lock build/signoff.top while it runs: two top runs never go
# side by side, and with SIGNOFF_SLOTS = 2 a slice's run may go beside a top's.
# SIGNOFF_JOBS sets each run's parallel jobs (the DRC windows, mostly).
# SIGNOFF_ARGS goes to every whole and recording run, and SIGNOFF_RECORD=1
# adds --record to the whole runs of make signoff (each recording run
# rewrites runs/signoff.csv at its end).
#
#   make signoff    the four whole runs (build/signoff/NAME) and the measurements
#   make release    the release cycle: the recording runs (build/signoff/NAME.record),
#                   then the four release runs (build/signoff/NAME) and the measurements
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 8
SIGNOFF_SLOTS ?= 1
SIGNOFF_RECORD ?=
signoff-run = scripts/signoff_slot.sh $(SIGNOFF_SLOTS) signoff run $(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)$(if $(SIGNOFF_RECORD), --record)
signoff-top-lock = mkdir -p build && flock build/signoff.top

.PHONY: layout-slice layout-top layout-slice-b layout-top-b
.PHONY: signoff-slice-run signoff-top-run signoff-slice-b-run signoff-top-b-run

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

signoff: signoff-slice-run signoff-top-run signoff-slice-b-run signoff-top-b-run signoff-measure-b-runs

# The release cycle, from a clean checkout to the release runs of every level.
# signoff refuses --record in a release run ("CI and releases compare figures
# with the record; write it in a run of your own"), so each level has a
# recording run, then a release run that applies the release bars and whose
# record check compares its figures with the ones just recorded:
#
# - each slice's recording run is a whole run (build/signoff/NAME.record): the
#   top's runs read the slice's power and verdict from a whole run that says
#   PASS, and a slice's run takes as long with --only, its timing checks being
#   its longest part;
# - each top's recording run runs only the checks that give the figures
#   recorded in runs/signoff.csv (RECORD_CHECKS; frozen and goals give
#   eco_cells in stepping B), not DRC, LVS, mutants or the gate simulations,
#   which the release run makes;
# - the release run (build/signoff/NAME, the folder that the measurements and
#   make handoff read) makes every check of a whole run, and record too.
#
# A top's recording run follows its slice's recording run, a level's release
# run its own recording run, and a top's release run its slice's release run.
# The tops' runs hold the lock one after another; the stepping-B top's release
# run follows the base top's, so that the base's measurements go beside it.
# The stepping-B slice's release run waits for both tops' recording runs, so
# that with two slots it never takes the slot that they need.
#
# The checks whose figures signoff records (per check, report.json of the
# whole runs of run release-1.2): bench (bench_single_tile_cycles_per_prim,
# bench_replay_latency_cycles), size (synth_cells), placement (die, core and
# cell areas), routing (wire_length_um), power (power_mw), slack (period_ns,
# setup_slack_ns, hold_slack_ns), constrained (timed_endpoints), exceptions
# (exceptions, excepted_endpoints, max_delays_ns), goals (eco_cells, from the
# figures of frozen). With --only, --record renews those checks' figures; a
# recorded figure of a check left out keeps its committed value, which the
# release run's record check then compares with.
RECORD_CHECKS ?= bench,size,placement,routing,power,slack,constrained,exceptions,frozen,goals
signoff-record-run = scripts/signoff_slot.sh $(SIGNOFF_SLOTS) signoff run $(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)$(if $(2), --only $(2)) --record --out build/signoff/$(basename $(notdir $(1))).record
signoff-release-run = scripts/signoff_slot.sh $(SIGNOFF_SLOTS) signoff run $(1) -j $(SIGNOFF_JOBS) --release

.PHONY: record-slice-run record-top-run record-slice-b-run record-top-b-run
.PHONY: release-slice-run release-top-run release-slice-b-run release-top-b-run release

record-slice-run: layout-slice
	$(call signoff-record-run,signoff/tbu_slice.toml)

record-slice-b-run: layout-slice-b
	$(call signoff-record-run,signoff/tbu_slice_b.toml)

record-top-run: layout-top record-slice-run
	$(signoff-top-lock) $(call signoff-record-run,signoff/tbu.toml,$(RECORD_CHECKS))

record-top-b-run: layout-top-b record-slice-b-run
	$(signoff-top-lock) $(call signoff-record-run,signoff/tbu_b.toml,$(RECORD_CHECKS))

release-slice-run: record-slice-run
	$(call signoff-release-run,signoff/tbu_slice.toml)

release-slice-b-run: record-slice-b-run record-top-run record-top-b-run
	$(call signoff-release-run,signoff/tbu_slice_b.toml)

release-top-run: record-top-run release-slice-run
	$(signoff-top-lock) $(call signoff-release-run,signoff/tbu.toml)

release-top-b-run: record-top-b-run release-slice-b-run release-top-run
	$(signoff-top-lock) $(call signoff-release-run,signoff/tbu_b.toml)

release: release-slice-run release-top-run release-slice-b-run release-top-b-run release-measure-b-runs

# The measurements, the proof of the routed slice and the discard bench on
# the stepping-B slice's netlist go in one lane, one job at a time (a job's
# sub-make at -j1), so that beside a top's run there is never more than one
# of them (the idle-power bench takes about 12 GB to build). Each job starts
# once its inputs exist and the job before it has ended: those that read
# layouts alone while the slices' runs go, the idle power and flat timing of
# a revision once its top's and slice's runs have ended (measure.mk). In
# make release the base's go beside the stepping-B top's release run, and
# stepping B's after it; make signoff does the same with its whole runs.
.PHONY: measure-lane-equiv measure-lane-bench-b measure-lane-layout measure-lane-layout-b
.PHONY: signoff-measure-runs signoff-measure-b-runs release-measure-runs release-measure-b-runs
measure-lane = @echo "measurement lane: $@ started $$(date -u +%FT%TZ)"
measure-lane-end = @echo "measurement lane: $@ ended $$(date -u +%FT%TZ)"

measure-lane-equiv: layout-slice
	$(measure-lane)
	$(MAKE) -j1 equiv-slice-final
	$(measure-lane-end)

measure-lane-bench-b: layout-slice-b measure-lane-equiv
	$(measure-lane)
	$(MAKE) -j1 bench-netlist-b
	$(measure-lane-end)

measure-lane-layout: layout-top measure-lane-bench-b
	$(measure-lane)
	$(MAKE) -j1 measure-layout
	$(measure-lane-end)

measure-lane-layout-b: layout-top-b measure-lane-layout
	$(measure-lane)
	$(MAKE) -j1 measure-b-layout
	$(measure-lane-end)

signoff-measure-runs: signoff-slice-run signoff-top-run measure-lane-layout-b
	$(measure-lane)
	$(MAKE) -j1 measure-runs
	$(measure-lane-end)

signoff-measure-b-runs: signoff-slice-b-run signoff-top-b-run signoff-measure-runs
	$(measure-lane)
	$(MAKE) -j1 measure-b-runs
	$(measure-lane-end)

release-measure-runs: release-slice-run release-top-run measure-lane-layout-b
	$(measure-lane)
	$(MAKE) -j1 measure-runs
	$(measure-lane-end)

release-measure-b-runs: release-slice-b-run release-top-b-run release-measure-runs
	$(measure-lane)
	$(MAKE) -j1 measure-b-runs
	$(measure-lane-end)
