Release 1.2
===========

Both revisions of release 1.2 built from a clean clone and signed off by ``make signoff``, then
judged by ``make release``: the base with spare cells at both levels and the tie-cell revision
field, and stepping B as a change in metal alone at both levels. Sign-off command: ``signoff
1.6d`` (``signoff --version``, and the ``version`` of every ``report.json`` of this run).

The run
-------

A clean clone of commit c1414db, with ``build/`` a link to an empty folder, ran these three
commands one after the other from a script, unattended, from 17:49 (UTC, all times below)::

   make -j4 signoff SIGNOFF_SLOTS=2 SIGNOFF_JOBS=7 SIGNOFF_RECORD=1
   make -j4 release SIGNOFF_SLOTS=2 SIGNOFF_JOBS=7
   make handoff

``make handoff`` was also started by hand in the clone at 20:36, once the four whole runs had
ended and while ``make signoff`` ran its measurements, so that the hand-off views could be read
before ``make release`` ended (20:36 to 20:38); it writes only under ``build/handoff`` and reads
the layouts and the whole runs' reports. Nothing else was run in the clone.

The layouts were built in order: the base slice (GDS at 17:52), the stepping-B slice by its
metal-only ECO (17:53), the base top (18:01) and the stepping-B top by its metal-only ECO
(18:03). The two slices' whole runs went side by side (17:54 to 18:26); the two tops' runs went
one after the other under the lock ``build/signoff.top``: the base top from 18:26 to 19:29, then
the stepping-B top until 20:31. No two top runs shared the machine, and no sign-off run was
started by hand. ``make signoff`` ended at 21:23 with no error;
``make release`` ended at 23:45 with no error.

The base top is the one of run spares-top, section Run reset-gates: the reset ports' bypass
gates fixed beside their synchronizers and the grid's spare flops on the core clock (commit
955249b). The slices equal runs spares-slice and stepping-b-metal in every sign-off figure, to
the last digit.

Earlier starts of this record's run, none of which is the release:

* A clean clone of commit fe1a04c (12:01 to 12:45) was stopped after both slices' whole runs
  had passed, because its flat timing check counted the spare gates' open outputs as drivers
  without parasitics and would have failed (fixed in commit a9ed2ac; ``doc/verification.rst``,
  Flat timing).
* A clean clone of commit a9ed2ac ran ``make signoff`` from 12:46 to 15:49 and gave SIGNOFF PASS
  in all four whole runs, with every measurement passing; it was moved on once during the run
  (to commit 4d02da3, a change of the idle-power measurement), so it was not one unattended run
  of one commit. Its tops read the core resets' bound of one period at +0.2 ps (base) and
  +1.1 ps (stepping B), with ``por_n``'s bypass gate placed 383 um from its port
  (``runs/spares-top.rst``, Sign-off checks); the fix of commit 955249b changed the top, so
  its figures do not describe this release.
* A clean clone of commit 7a899d6 was stopped a minute in: its ``flow/handoff.mk`` still named
  release 1.1's layout runs (changed in commit 85351ee). A clean clone of commit 85351ee was
  stopped after both slices' whole runs had passed, to take the fix of commit 955249b.
* A clean clone of commit 955249b built all four layouts and passed both slices' whole runs
  (tbu_slice 28 passed, tbu_slice_b 29); its machine was shut down while the tops' runs went,
  and its build folder was lost with it.

Whole runs
----------

============ ================= =========== ==============================================
level        verdict           report      not applicable
============ ================= =========== ==============================================
tbu_slice    PASS, 28 passed   18:26       frozen, antenna, rebuilt, levels, faults, record
tbu_slice_b  PASS, 29 passed   18:26       antenna, rebuilt, levels, faults, record
tbu          PASS, 29 passed   19:29       frozen, antenna, rebuilt, faults, record
tbu_b        PASS, 30 passed   20:31       antenna, rebuilt, faults, record
============ ================= =========== ==============================================

``record`` is N/A in a recording run; the clone's ``runs/signoff.csv`` after the four runs is
the one committed with this record. ``antenna`` has nothing to judge (the kit has no antenna
rules), nor ``rebuilt`` and ``faults`` (none listed), ``frozen`` in the base levels, or
``levels`` in the slices.

Sign-off
--------

Slack is at SS for setup and at FF for hold; drop at TT with the workload's activity, the worse
rail; power at TT (SRAM part estimated).

============ =============== ======== ======== ============= ========= ========= ======================
level        whole run       setup    hold     drop          power     clock     release run
                                                                       slew, TT
============ =============== ======== ======== ============= ========= ========= ======================
tbu_slice    PASS, 28 passed +31.6 ps +11.2 ps 0.55% ``VDD`` 37.86 mW  26.3 ps   PASS, 29 passed
tbu_slice_b  PASS, 29 passed +31.3 ps +11.2 ps 0.55% ``VDD`` 37.83 mW  26.3 ps   PASS, 30 passed
tbu          PASS, 29 passed +4.6 ps  +11.5 ps 0.66% ``VSS`` 313.19 mW 26.6 ps   PASS, 30 passed
tbu_b        PASS, 30 passed +4.6 ps  +11.5 ps 0.66% ``VSS`` 312.91 mW 26.6 ps   PASS, 31 passed
============ =============== ======== ======== ============= ========= ========= ======================

The release column gives each level's release run (below, Release runs).

The stepping-B slice's ``frozen`` check against the base slice's final DEF: base layers, pins,
pin order, outline and clock tree 0 changes; 0 cells added, removed, resized or moved;
``eco_cells`` 0 (at most 300). The stepping-B top's: the same five items 0 changes; 0 cells added,
removed, resized or moved, 28 nets routed again; ``eco_cells`` 0 (at most 0).

The tops' worst setup path is an AXI read-data input, ``m_axi_rdata[115]`` into
``u_rd_merge.r_beat[115]``, +4.6 ps at SS in the base and in stepping B, against +11.8 ps in
release 1.1; the next are ``m_axi_rdata[130]``, ``[109]`` and ``[90]`` at +7.5, +9.5 and
+10.0 ps (base, ``timing/func/SS/setup.rpt``). The core resets' bound of one period from the
port now reads +173.5 ps on ``por_n`` and +173.7 ps on ``rst_n`` (base), into the first stages
of their synchronizers, with the bypass gates beside them (it read +0.2 ps in the earlier
clean run above). The worst hold path is inside the write merge's chain
(``u_wr_merge.u_chain.stage_payload[3][35]`` into the scan input of ``[30]``), +11.5 ps at FF.

Excerpts of the whole runs' reports (``build/signoff/NAME/report.json``, item texts)::

   tbu_slice     slack/setup/func/SS: 0.031588 ns (at least 0), u_bc_fifo.entry[0][155]$_DFFE_PP_/QN to u_walker.value[2][19]$_DFFE_PP_/D
   tbu_slice     slack/hold/func/FF: 0.011155 ns (at least 0), u_wq.tail_addr[2][9]$_DFFE_PP_/QN to u_wq.tail_addr[2][5]$_DFFE_PP_/SI
   tbu_slice     ir/drop/VDD: 0.54714 % (at most 2), 3.83 mV at clkbuf_leaf_7__07297_ (105.57, 122.85)
   tbu_slice     rtl/registers: 6581 of 6736 registers' next states proved equal to the RTL
   tbu_slice     drc/deck: ran 258 rules
   tbu_slice     lvs/shorts: 0 shorts
   tbu_slice_b   slack/setup/func/SS: 0.031334 ns (at least 0), u_bc_fifo.entry[0][155]$_DFFE_PP_/QN to u_walker.value[2][19]$_DFFE_PP_/D
   tbu_slice_b   slack/hold/func/FF: 0.011155 ns (at least 0), u_wq.tail_addr[2][9]$_DFFE_PP_/QN to u_wq.tail_addr[2][5]$_DFFE_PP_/SI
   tbu_slice_b   ir/drop/VDD: 0.54914 % (at most 2), 3.84 mV at clkbuf_leaf_7__07297_ (105.57, 122.85)
   tbu_slice_b   frozen/base_layers: 0 changes
   tbu_slice_b   frozen/clock_tree: 0 changes
   tbu_slice_b   rtl/registers: 6592 of 6746 registers' next states proved equal to the RTL
   tbu_slice_b   goals/eco_cells: 0 (at most 300)
   tbu_slice_b   drc/deck: ran 258 rules
   tbu_slice_b   lvs/shorts: 0 shorts
   tbu           slack/setup/func/SS: 0.004611 ns (at least 0), m_axi_rdata[115] to u_rd_merge.r_beat[115]$_DFF_P_/D
   tbu           slack/hold/func/FF: 0.011548 ns (at least 0), u_wr_merge.u_chain.stage_payload[3][35]$_DFFE_PP_/QN to u_wr_merge.u_chain.stage_payload[3][30]$_DFFE_PP_/SI
   tbu           ir/drop/VSS: 0.65857 % (at most 1), 4.61 mV at g_slice[1].u_slice (253.998, 249.676)
   tbu           rtl/registers: 6867 of 7093 registers' next states proved equal to the RTL
   tbu           levels/tbu_slice: build/signoff/tbu_slice/report.json says PASS
   tbu           drc/deck: ran 258 rules
   tbu           lvs/shorts: 0 shorts
   tbu_b         slack/setup/func/SS: 0.004611 ns (at least 0), m_axi_rdata[115] to u_rd_merge.r_beat[115]$_DFF_P_/D
   tbu_b         slack/hold/func/FF: 0.011548 ns (at least 0), u_wr_merge.u_chain.stage_payload[3][35]$_DFFE_PP_/QN to u_wr_merge.u_chain.stage_payload[3][30]$_DFFE_PP_/SI
   tbu_b         ir/drop/VSS: 0.658 % (at most 1), 4.61 mV at g_slice[1].u_slice (253.998, 249.676)
   tbu_b         frozen/base_layers: 0 changes
   tbu_b         frozen/clock_tree: 0 changes
   tbu_b         rtl/registers: 6865 of 7093 registers' next states proved equal to the RTL
   tbu_b         levels/tbu_slice: build/signoff/tbu_slice_b/report.json says PASS
   tbu_b         goals/eco_cells: 0 (at most 0)
   tbu_b         drc/deck: ran 258 rules
   tbu_b         lvs/shorts: 0 shorts

Measurements
------------

``make -j2 measure measure-b`` (20:31 to 21:17), ``make equiv-slice-final`` (21:18) and ``make
bench-netlist-b`` (to 21:23) ran after the four whole runs, as ``make signoff`` runs them. Every
measurement passed for both revisions::

   MEASURE vt 12.04% 28% PASS            (top; slice 7.62%, unit 8.13%; the same in stepping B)
   MEASURE scan 422 500 PASS             (both revisions: 16 chains, 6,740 flops, longest 422)
   MEASURE scan_top 459 500 PASS         (all 144 chains of the top's final netlist; both revisions)
   MEASURE xprop 0 0 PASS                (all 11 control outputs known; both revisions)
   MEASURE idle_ratio 9.88 15 PASS       (14.572 of 147.483 mW; stepping B 14.572 of 147.548 mW)
   MEASURE flat 4.997436 0 PASS          (stepping B 5.001586)

The flat check's worst paths between registers are +30.0 ps of setup at SS
(``u_setup.stage3_c[0][6]`` into ``u_setup.record_data[99]``) and +11.2 ps of hold at FF
(inside ``g_slice[3]``), in both revisions; its port paths read +5.0 ps of setup at SS
(``m_axi_rdata[115]``, which the tops' own runs read at +4.6 ps) and +18.7 ps of hold at FF
(``m_axi_awready``; +18.6 ps in stepping B). ``make equiv-slice-final``: EQUIVALENT. ``make
bench-netlist-b``: the discard run (with case ``discard_first``) on the stepping-B top RTL with
all eight slices as the stepping-B slice's final netlist, BENCH PASS, and ``BENCH_NETLIST
PASS``. ``make signoff`` ended at 21:23 with no error.

Release runs
------------

``make -j4 release SIGNOFF_SLOTS=2 SIGNOFF_JOBS=7`` started at 21:23, as soon as ``make signoff``
had ended, in the same clone and from the same script. Its runs use the layouts that ``make
signoff`` built (``build/signoff/NAME.release``): the two slices' side by side, then the tops'
one after the other under the lock ``build/signoff.top``, each after its slice's.

============ ====================== ====== ==============================================
level        verdict                report not applicable
============ ====================== ====== ==============================================
tbu_slice    PASS, 29 passed        21:48  frozen, antenna, rebuilt, levels, faults
tbu_slice_b  PASS, 30 passed        21:46  antenna, rebuilt, levels, faults
tbu          PASS, 30 passed        23:45  frozen, antenna, rebuilt, faults
tbu_b        PASS, 31 passed        22:46  antenna, rebuilt, faults
============ ====================== ====== ==============================================

Each release run passed ``record`` against the figures that the whole runs had recorded, and
gave the whole run's slack, drop and power.

Hand-off views
--------------

``make handoff`` (20:36 to 20:38, above) wrote all 48 files of both revisions
(``build/handoff/MANIFEST.txt``: commit c1414db, the router's version, KLayout 0.30.8; layout
runs spares-slice, stepping-b-metal and spares-top). Each revision's top views come from its
own top: the base from ``build/tbu/final/tbu.def`` with the parasitics of the whole run
``build/signoff/tbu``, stepping B from ``build/stepping_b/top/tbu.def`` with those of
``build/signoff/tbu_b``. The two tops' abstracts (``tbu.lef``) are the same file, byte for byte;
their netlists differ in the two rewired revision bits. The views' figures are in
``doc/integration.rst``. The script's own ``make handoff``, the third command, wrote the views
again after ``make release`` had ended (23:45 to 23:47, 48 files, exit 0).

Pictures
--------

``runs/pictures/tbu_slice_spares.png`` (the base slice, every spare highlighted),
``runs/pictures/tbu_spares.png`` (the base top, the spares in the spine band),
``runs/pictures/tbu_slice_b_spares_taken.png`` (the stepping-B slice, the 45 spares that its
change took) and ``runs/pictures/tbu_b_rev_ties.png`` (the stepping-B top, the revision field's
32 tie cells in the spine band at x 317 to 331 um and y 138 to 149 um) are drawn by ``make
pictures-spares`` from the final DEFs. Drawn again from this run's final DEFs, all four came out byte for
byte equal to the committed files.

``signoff/pending`` is empty: nothing failed in this run. There is no ``tb/pending``.


Targets and open items at release
---------------------------------

The README's table of release 1.2 (commit c1414db), every figure from this run but the spare and channel rows, whose runs it names:

====================================== ===================== =========================== =========================== ======================================
target                                 limit                 base                        stepping B                  run
====================================== ===================== =========================== =========================== ======================================
sign-off verdict, slice                SIGNOFF PASS          PASS (28), release PASS     PASS (29), release PASS     release-1.2 (whole and release runs)
sign-off verdict, top                  SIGNOFF PASS          PASS (29), release PASS     PASS (30), release PASS     release-1.2 (whole and release runs)
core clock, setup at SS, slice / top   909 ps, slack >= 0    +31.6 / +4.6 ps             +31.3 / +4.6 ps             release-1.2 (sign-off ``slack``)
hold at FF, slice / top                slack >= 0            +11.2 / +11.5 ps            +11.2 / +11.5 ps            release-1.2 (sign-off ``slack``)
flat timing, setup at SS / hold at FF  slack >= 0            +30.0 / +11.2 ps            +30.0 / +11.2 ps            release-1.2 (``measure-flat``)
flat timing, port paths, setup / hold  slack >= 0            +5.0 / +18.7 ps             +5.0 / +18.6 ps             release-1.2 (``measure-flat``)
binning throughput                     <= 2.0 cycles/prim.   1.997                       1.997                       release-1.2 (bench ``workload``)
replay latency                         <= 11 cycles          9                           9                           release-1.2 (bench ``replay_latency``)
cells, slice / top (synthesis)         58,000 / 34,000       30,488 / 25,199             30,158 / 25,273             release-1.2 (sign-off ``size``)
slices, total cells (synthesis)        6 or 8, about 250,000 8, 269,103                  8, 266,537                  release-1.2 (sign-off ``size``)
spare cells placed, slice / top        (project goal)        1,201 / 1,584               1,201 / 1,584, 45 taken     spares-slice, spares-top
stepping-B slice ECO                   <= 300 a slice        --                          metal only: 0 added + 0     release-1.2 (sign-off ``goals``)
                                                                                         moved, 45 spares taken
stepping-B top ECO                     metal only            --                          metal only: 0 cells, 2      release-1.2 (sign-off ``frozen``)
                                                                                         nets rewired
frozen items against the base          0 changes             --                          0 in each of 5 items,       release-1.2 (sign-off ``frozen``)
                                                                                         slice and top
slice die area (frozen outline)        19,500 to 20,300 um2  20,109 um2, 52.5%           20,109 um2, 52.5%           release-1.2 (sign-off ``goals``)
top die area (frozen outline)          <= 219,000 um2        214,896 um2                 214,896 um2                 release-1.2 (sign-off ``goals``)
channels between slices                <= 12 um              8.1 um                      8.1 um                      fifth-layouts (``check-floorplan``)
static IR drop, slice / top            2.0% / 1.0%           0.55% / 0.66%               0.55% / 0.66%               release-1.2 (sign-off ``ir``)
power at TT, slice / top               (estimate)            37.86 / 313.19 mW           37.83 / 312.91 mW           release-1.2 (sign-off ``power``)
SLVT share, slice / top / unit         <= 28% each level     7.62 / 12.04 / 8.13%        7.62 / 12.04 / 8.13%        release-1.2 (``measure-vt``)
idle / full-load cell power, unit      <= 15%                9.88% (SRAM part estimated) 9.88% (SRAM part estimated) release-1.2 (``measure-idle``)
scan chains of a slice, shifted        <= 500 flops          16, longest 422             16, longest 422             release-1.2 (``measure-scan``)
scan chains of the unit, shifted       <= 500 flops          144, longest 459            144, longest 459            release-1.2 (``measure-scan-top``)
outputs known after reset (4-state)    every control output  all 11                      all 11                      release-1.2 (``measure-xprop``)
clock slew at TT, slice / top          <= 60 ps              26.3 / 26.6 ps              26.3 / 26.6 ps              release-1.2 (sign-off ``clocks``)
lines, branches covered, slice         >= 90%                99.2%, 98.4%                99.2%, 98.4%                release-1.2 (sign-off ``coverage``)
lines, branches covered, top           >= 90%                99.5%, 99.1%                99.5%, 99.1%                release-1.2 (sign-off ``coverage``)
mutants caught, all / control, slice   26/30 and 14/20       28/30, 20/20                28/30, 20/20                release-1.2 (sign-off ``mutants``)
mutants caught, all / control, top     26/30 and 14/20       29/30, 17/20                29/30, 17/20                release-1.2 (sign-off ``mutants``)
routed base slice against the RTL      EQUIVALENT            EQUIVALENT                  --                          release-1.2 (``equiv-slice-final``)
discard bench on the B slice netlist   BENCH PASS            --                          PASS                        release-1.2 (``bench-netlist-b``)
====================================== ===================== =========================== =========================== ======================================

The spare cells are counted apart from the synthesis cells: they are placed by the flow, not
synthesised, and are no logic added to reach a size. The stepping-B top's synthesis count is
that of the patched top RTL synthesised against the stepping-B slice's views, which ``equiv``
and ``rtl`` prove against; its layout is the base top's, with bits 0 and 1 of the revision
field wired to the other tie cell of their pairs. The channels between slices come from the
floorplan script, which has not changed since run fifth-layouts.

Release 1.2's open items were:

* The SRAMs are the platform's stand-ins with typical-only views; timing on SRAM paths, power
  and IR drop are estimates (``doc/integration.rst``, Known limits).
* The top's worst setup path is an AXI read-data input, ``m_axi_rdata[115]`` into
  ``u_rd_merge.r_beat[115]`` at +4.6 ps at SS, less margin than release 1.1's +11.8 ps. Its slack moves with the placement between +4.6 and +15.4 ps (run
  reset-gates); the cause is the port budget of the AXI inputs, and placing those input
  registers at their pins was tried and lost setup after hold repair (``runs/spares-top.rst``,
  The AXI read-data inputs).
* In the flat timing check of stepping B, the broadcast of ``bc_data[289]`` reaches the last
  buffer before the slice pin with +1.2 ps at SS (the sign-off run of the stepping-B top, which
  ends the path at the slice pin with the slice's input budget, reads +65.3 ps;
  ``doc/integration.rst``, Stepping B). It passes with little margin.
* The slice's setup margin fell from +42.2 ps to +31.6 ps: its clock tree is one level deeper
  since the spares (``runs/spares-slice.rst``).
* The top's signal pins were placed again with the spares: 1,399 of its 1,449 signal pins
  stand elsewhere than in release 1.1, on the same edges and in the same bands, so a chip
  floorplan made with release 1.1's ``tbu.lef`` must take release 1.2's (``doc/integration.rst``,
  Pins).
* Of the six mutants that the sign-off draw leaves alive, five are caught by the bench's own
  clock-gate, SRAM and state-word checks, which the sign-off mutant count cannot see; one (the
  reset value of a disabled state SRAM's address) has no check that catches it, and the
  specification leaves that address free (``doc/verification.rst``, Mutants).
* The base slice's ``rtl`` miss of the clean run of 91cfd82 (release 1.0) has no known cause:
  1608 of 6274 registers' next states differed there, with 382 registers of unpacked arrays
  unpaired. It has not come back in any later whole run of the slice, this run's among them
  ("6581 of 6736 registers' next states proved equal to the RTL"). The smallest own check
  stands beside it: ``make equiv-slice-final`` proves the routed base slice's final netlist
  equal to the RTL (with ``scan_en`` held at 0), and reported NOT-EQUIVALENT on a copy with one
  AND2 made an OR2.
