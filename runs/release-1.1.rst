Release 1.1
===========

Both revisions built from a clean checkout and signed off: the base with its top built from base
inputs alone (the layout of run sixth-layouts), and stepping B with the revision field and its
own top, made by ECO on a copy of the routed base top (run stepping-b-top-eco). Sign-off command:
``signoff 1.6d`` (``signoff --version``, and the ``version`` of every ``report.json`` of this
run).

The run
-------

A clean clone of commit 2815fb5, with ``build/`` a link to an empty folder, ran::

   make -j4 signoff SIGNOFF_SLOTS=2 SIGNOFF_JOBS=7 SIGNOFF_RECORD=1

``SIGNOFF_RECORD=1`` makes each whole run record its figures in the clone's
``runs/signoff.csv``: the base top's layout and the stepping-B top are new, so the figures of
release 1.0 no longer describe them (the ``record`` check of a recording run is N/A, and the
release runs compare with what the whole runs recorded). The file is committed with this
record.

The layouts were built in order: the base slice (GDS at 00:47), the stepping-B slice by ECO
(00:48), the base top (00:55) and the stepping-B top by ECO (00:56). They came out byte for byte
equal to those of the working checkout: the base slice's final DEF equals release 1.0.1's, the
base top's that of run sixth-layouts, and the stepping-B top's that of run stepping-b-top-eco.
The whole runs of the two slices went side by side from 00:47 and 00:48 (reports at 01:23 and
01:18), then those of the two tops.

A first start of the same command without ``SIGNOFF_RECORD=1`` was stopped two minutes in,
while the slice was being built, and ``build/`` emptied again before the command above.

The whole runs of the two slices went side by side in the two sign-off slots. Once the slices'
whole runs had ended, both tops' whole runs started side by side (01:18 and 01:23), beside a
release run of the base slice that had been started by hand. At 01:33, 15 minutes in, the
out-of-memory killer stopped the base top's whole run (its main process held 13.0 GB; 43 GB of
47 were in use); ``make`` reported ``Error 137`` for ``signoff-top-run`` and stopped once the
other runs had ended. A whole top run holds 10 to 13 GB in its main process and up to 7 GB more
for each routing tile that it checks, so two tops side by side leave no room for a third run.
After this run, the Makefile gives each top's run, whole or release, a lock
(``build/signoff.top``) that keeps the other top's run from going beside it, and its note on
``SIGNOFF_SLOTS`` says why; the default stays one run at a time. This run was made before that
change.

The base top's whole run was then started again by hand, with the command that the Makefile
gives but ``-j 6``, once the stepping-B top's whole run had passed its routing check
(``scripts/signoff_slot.sh 3 signoff run signoff/tbu.toml -j 6 --record``, 01:46 to 03:05).
The measurements and the proof of the routed base slice, the rest of ``make signoff``, were
then run in the same checkout as it runs them (``make measure``, ``make measure-b``, ``make
equiv-slice-final``, one after another, from 03:12).

The release runs were started by hand in the same checkout, each after the whole run of its
level had recorded its figures, with the command that ``make release`` gives
(``signoff run signoff/NAME.toml -j J --release --out build/signoff/NAME.release``):
``tbu_slice`` (``-j 4``, 00:56 to 01:32), ``tbu_slice_b`` (``-j 4``, 02:11 to 02:43; a first
start at 01:33 was stopped at 01:46 to free memory for the base top's whole run), ``tbu_b``
(``-j 7``, from 02:50) and ``tbu`` (``-j 7``, from 03:12).

Whole runs, with the times of their reports:

============ ================= =========== ==============================================
level        verdict           report      not applicable
============ ================= =========== ==============================================
tbu_slice    PASS, 28 passed   01:23       frozen, antenna, rebuilt, levels, faults, record
tbu_slice_b  PASS, 29 passed   01:18       antenna, rebuilt, levels, faults, record
tbu_b        PASS, 30 passed   02:35       antenna, rebuilt, faults, record
tbu          PASS, 29 passed   03:05       frozen, antenna, rebuilt, faults, record
============ ================= =========== ==============================================

``record`` is N/A in a recording run ("16 figures were written to runs/signoff.csv, not
compared" for ``tbu_b``). The clone's ``runs/signoff.csv`` after the four runs is the one
committed with this record.

Sign-off
--------

Slack is at SS for setup and at FF for hold; drop at TT with the workload's activity; power at
TT (SRAM part estimated).

============ =============== ======== ======== ======= ========= ========= =====================
level        whole run       setup    hold     drop    power     clock     release run
                                                                 slew, TT
============ =============== ======== ======== ======= ========= ========= =====================
tbu_slice    PASS, 28 passed +42.2 ps +10.6 ps 0.57%   37.72 mW  26.8 ps   PASS, 29 passed
tbu_slice_b  PASS, 29 passed +42.2 ps +10.6 ps 0.58%   37.70 mW  26.8 ps   PASS, 30 passed
tbu          PASS, 29 passed +11.8 ps +11.5 ps 0.66%   312.09 mW 26.6 ps   PASS, 30 passed
tbu_b        PASS, 30 passed +11.9 ps +11.0 ps 0.66%   311.85 mW 26.6 ps   PASS, 31 passed
============ =============== ======== ======== ======= ========= ========= =====================

Each release run passed ``record`` against the figures that the whole runs had recorded. The
slices' figures equal those of run release-1.0. The tops' setup margin fell from +18.0 ps to
+11.8 ps (base) and +11.9 ps (stepping B); the worst path is the AXI read-data input
``m_axi_rdata[255]`` into ``u_rd_merge.r_beat[255]``, which neither change touched (the base top
was placed and routed again from base inputs). The ``rtl`` check of ``tbu_slice`` passed ("6513
of 6668 registers' next states proved equal to the RTL"). Checks with nothing to judge are N/A:
``antenna`` (the kit has no antenna rules), ``rebuilt`` and ``faults`` (none listed), ``frozen``
for ``tbu_slice`` and ``tbu``, ``levels`` for the slices, and ``record`` in the recording whole
runs.

The stepping-B top's ``frozen`` check against the base top's final DEF: outline, pins, pin
order and clock tree 0 changes; 7 cells added, 0 removed, 5 resized, 1 moved, 50 nets routed
again. Its goal ``eco_cells`` (cells added + moved) is 8, at most 15.

Excerpts of the whole runs' reports (``build/signoff/NAME/report.json``, item texts)::

   tbu_slice     slack/setup/func/SS: 0.042248 ns (at least 0), slice_column[0]$_DFF_P_/QN to u_wq.wr_addr[15]$_DFFE_PP_/D
   tbu_slice     slack/hold/func/FF: 0.010624 ns (at least 0), u_walker.remaining[3]$_DFFE_PP_/QN to u_walker.remaining[1]$_DFFE_PP_/SI
   tbu_slice     ir/drop/VSS: 0.57486 % (at most 2), 4.02 mV at clkbuf_leaf_10__07297_ (124.686, 123.12)
   tbu_slice     rtl/registers: 6513 of 6668 registers' next states proved equal to the RTL
   tbu_slice     drc/deck: ran 258 rules
   tbu_slice     lvs/shorts: 0 shorts
   tbu_slice_b   slack/setup/func/SS: 0.042248 ns (at least 0), slice_column[0]$_DFF_P_/QN to u_wq.wr_addr[15]$_DFFE_PP_/D
   tbu_slice_b   slack/hold/func/FF: 0.010612 ns (at least 0), u_walker.remaining[3]$_DFFE_PP_/QN to u_walker.remaining[1]$_DFFE_PP_/SI
   tbu_slice_b   ir/drop/VSS: 0.57686 % (at most 2), 4.04 mV at clkbuf_leaf_10__07297_ (124.686, 123.12)
   tbu_slice_b   rtl/registers: 6525 of 6680 registers' next states proved equal to the RTL
   tbu_slice_b   goals/eco_cells: 45 (at most 300)
   tbu_slice_b   drc/deck: ran 258 rules
   tbu_slice_b   lvs/shorts: 0 shorts
   tbu           slack/setup/func/SS: 0.011798 ns (at least 0), m_axi_rdata[255] to u_rd_merge.r_beat[255]$_DFF_P_/D
   tbu           slack/hold/func/FF: 0.011526 ns (at least 0), m_axi_wready to u_wr_merge.wvalid$_DFF_P_/D
   tbu           ir/drop/VSS: 0.65614 % (at most 1), 4.59 mV at g_slice[1].u_slice (253.998, 249.676)
   tbu           rtl/registers: 6796 of 7028 registers' next states proved equal to the RTL
   tbu           drc/deck: ran 258 rules
   tbu           lvs/shorts: 0 shorts
   tbu_b         slack/setup/func/SS: 0.011881 ns (at least 0), m_axi_rdata[255] to u_rd_merge.r_beat[255]$_DFF_P_/D
   tbu_b         slack/hold/func/FF: 0.011043 ns (at least 0), m_axi_wready to u_wr_merge.wvalid$_DFF_P_/D
   tbu_b         ir/drop/VSS: 0.65586 % (at most 1), 4.59 mV at g_slice[1].u_slice (253.998, 249.676)
   tbu_b         rtl/registers: 6796 of 7028 registers' next states proved equal to the RTL
   tbu_b         frozen/outline: 0 changes
   tbu_b         frozen/clock_tree: 0 changes
   tbu_b         levels/tbu_slice: build/signoff/tbu_slice_b/report.json says PASS
   tbu_b         goals/eco_cells: 8 (at most 15)
   tbu_b         drc/deck: ran 258 rules
   tbu_b         lvs/shorts: 0 shorts

The release run of each level gave the same slack, drop and check items.

Measurements
------------

``make measure`` (03:12 to 03:46), ``make measure-b`` (03:46 to 04:20) and ``make
equiv-slice-final`` (04:20) ran after the four whole runs, one after another, as ``make
signoff`` runs them. Every measurement passed for both revisions::

   MEASURE vt 13.24% 28% PASS            (top; slice 5.09%, unit 6.05%; stepping B 13.25%, 5.09%, 6.04%)
   MEASURE scan 416 500 PASS             (stepping B: 423)
   MEASURE scan_top 452 500 PASS         (all 144 chains of the top's final netlist; both revisions)
   MEASURE xprop 0 0 PASS                (all 11 control outputs known; both revisions)
   MEASURE idle_ratio 9.67 15 PASS       (14.046 of 145.225 mW; stepping B 14.059 of 145.435 mW)
   MEASURE flat 10.623779 0 PASS         (hold at FF; setup at SS +28.0 ps; stepping B +10.6 / +28.1 ps)

``make equiv-slice-final``: EQUIVALENT.

The top's SLVT share rose from 11.98% to 13.24% and the flat setup margin fell from +33.6 ps to
+28.0 ps with the rebuilt base top. The flat report also prints, for information, the worst
path with ports: hold at FF -2.8 ps on ``m_axi_wready`` to ``u_wr_merge.wvalid`` (stepping B
-2.7 ps; release 1.0's report gave -0.3 ps on ``m_axi_rdata[18]``). The measurement does not
judge port paths: the SDC times ports from the mean clock arrival at the registers, which a flat
reading takes over the slices' registers too (``scripts/measure_flat.tcl``), and the sign-off
run of each top times that input at +11.5 ps (base) and +11.0 ps (stepping B).

The flat check's port reading was changed after this release (run flat-ports,
``runs/flat-ports.rst``): the ports count from the top's registers and their mean, as in the
top's SDC, and port paths are judged. On this release's sign-off runs it reads the same figures
between registers and, on the port paths, +11.4 ps of setup at SS and +11.3 ps of hold at FF in
both revisions.

Hand-off views
--------------

``make handoff`` ran in the same checkout after the whole runs (03:14 to 03:16) and wrote all 48
files of both revisions (``build/handoff/MANIFEST.txt``: commit 2815fb5, the router's version,
KLayout 0.30.8). Each revision's top views come from its own top: the base from
``build/tbu/final/tbu.def`` (layout run sixth-layouts) with the parasitics of sign-off run
``build/signoff/tbu``, stepping B from ``build/stepping_b/top/tbu.def`` (layout run
stepping-b-top-eco) with those of ``build/signoff/tbu_b``. The two tops' netlists, GDS, Liberty
views and SPEF differ; their abstracts (``tbu.lef``) are equal, as the frozen outline and pins
make them. The stepping-B top netlist has 41,248 cells against the base's 41,241: one AND2,
one NOR3, one OR2, one OR3 and three OR4 more (the revision field), and five buffers and
inverters of other sizes (the sizing on ``bc_data[289]``).

Pictures
--------

The two tops changed in this release; the slices did not. ``runs/pictures/tbu_sixth_routed.png``
(the base top) and ``runs/pictures/tbu_b_routed.png`` (the stepping-B top after its ECO) were
drawn by ``make pictures`` from the final DEFs of runs sixth-layouts and stepping-b-top-eco,
which this run built again byte for byte. The slices' pictures are those of runs
second-layouts (``tbu_slice_routed.png``) and stepping-b-eco (``tbu_slice_b_routed.png``).
