Release 1.3
===========

Both revisions of release 1.3 built from a clean clone and signed off by ``make release``: the
base with each slice's clock gated at the foot of its branch on the spine, the top's signal pins
fixed where release 1.2 put them, and stepping B as a change in metal alone at both levels on
release 1.2's stepping-B slice. Sign-off command: ``signoff 1.6d`` (``signoff --version``, and
the ``version`` of every ``report.json`` of this run).

The run
-------

A clean clone of commit 304dbde, with ``build/``
a link to an empty folder, ran these three commands one after the other from a script,
unattended, from 01:29 (UTC, all times below)::

   signoff lock
   make -j4 release SIGNOFF_SLOTS=2 SIGNOFF_JOBS=7
   make handoff

Nothing else was run in the clone. CI ran beside it once, in another clone of a later commit
(4dc3681, documents, a picture and its make target only), from 02:57 to 03:15; the base top's
release run took 73 minutes beside it.

The layouts were built in order: the base slice (GDS at 01:31), the stepping-B slice by its
metal-only ECO (01:32), the base top (01:38) and the stepping-B top by its metal-only ECO
(01:39). Times of the runs and of the measurement lane, from the script's log and the sign-off
slots' lines:

========================================================== ======== ======== =====================
step                                                       start    end      result
========================================================== ======== ======== =====================
recording run ``tbu_slice`` (whole)                        01:31:49 01:57:57 PASS, 28 passed
recording run ``tbu_slice_b`` (whole)                      01:32:38 01:56:20 PASS, 29 passed
recording run ``tbu_b`` (the recorded figures' checks)     01:56:20 02:10:30 10 passed
recording run ``tbu`` (the recorded figures' checks)       02:10:30 02:25:38 9 passed
release run ``tbu_slice``                                  01:57:57 02:20:55 PASS, 29 passed
release run ``tbu_slice_b``                                02:25:38 02:49:59 PASS, 30 passed
release run ``tbu``                                        02:25:38 03:38:25 PASS, 30 passed
release run ``tbu_b``                                      03:38:25 04:53:44 PASS, 31 passed
lane: ``equiv-slice-final``                                01:31:49 01:32:03 EQUIVALENT
lane: ``bench-netlist-b``                                  01:32:38 01:39:28 BENCH_NETLIST PASS
lane: ``measure-layout`` (Vt, scan, scan-top, xprop)       01:39:28 01:45:29 all PASS
lane: ``measure-b-layout``                                 01:45:29 01:50:51 all PASS
lane: ``measure-runs`` (idle power, flat timing)           03:38:25 04:13:54 both PASS
lane: ``measure-b-runs``                                   04:53:44 05:30:04 both PASS
``make handoff``                                           05:30:04 05:32:40 48 files
========================================================== ======== ======== =====================

Two top runs never went side by side (lock ``build/signoff.top``), and no sign-off run was
started by hand. ``make release`` ended at 05:30:04 with no error, 4 h 01 min after
it started (release 1.2's clean cycle, ``make signoff`` then ``make release``: 5 h 56 min). The
release runs of the tops took 73 and 75 minutes, most of it in DRC; CI ran beside the base top's.

``make handoff`` wrote the 48 hand-off views of both revisions (``MANIFEST.txt`` names commit
304dbde). Each top's abstract was compared with the pin table after it was written: 1,449 signal
pins compared, 0 differ, in both revisions; the base ``tbu.lef`` compared with release 1.2's
(``flow/handoff/compare_pins.tcl``): 1,451 pins and the size, 0 differ. The manifest names run spares-top
as the layout run of both tops, where they are layout 5 of run top-setup-gap: ``flow/handoff.mk``
still named the earlier run at commit 304dbde, and was corrected after this run. The name is
text in the manifest alone.

Layouts
-------

* The base slice and the stepping-B slice are release 1.2's, rebuilt from unchanged inputs:
  their final DEFs are byte-identical to those of run release-1.2 (clean build of commit
  c1414db).
* The base top is the top of run top-setup-gap, layout 5: its final DEF is byte-identical to the
  one built in the working checkout for that record. Its signal pins are placed from
  ``flow/tbu/pins.csv`` (release 1.2's pins).
* The stepping-B top is made on a copy of the routed base top by rewiring bits 0 and 1 of the
  revision field (``flow/stepping_b/top_eco.tcl``).

Pictures
--------

Drawn with ``scripts/layout_picture.tcl`` (the Makefile's picture targets) from this run's final
DEFs (``build/tbu/final/tbu.def``, ``build/stepping_b/top/tbu.def``); the slices did not change,
so release 1.2's slice pictures stand for them.

* ``pictures/tbu_slice_gates.png``: the base top with the eight branch gates, their enable
  registers and the branch buffers highlighted (``make picture-slice-gates``; the picture drawn
  from this run's DEF is byte-identical to the committed one, drawn from the same layout in the
  working checkout).
* ``pictures/tbu_sixth_routed.png``: the routed base top.
* ``pictures/tbu_b_routed.png`` and ``pictures/tbu_b_rev_ties.png``: the routed stepping-B top,
  and its revision field's 32 tie cells highlighted.
* ``pictures/tbu_spares.png``: the base top's spare cells highlighted; drawn again from this run's
  DEF it is byte-identical to release 1.2's picture (the spare grid did not move).

.. image:: pictures/tbu_slice_gates.png
   :width: 480

.. image:: pictures/tbu_b_routed.png
   :width: 480

Recording and release runs
--------------------------

Each level has a recording run (``build/signoff/NAME.record``; the whole run for a slice, the
checks that give the recorded figures for a top, with ``--record``), then its release run
(``build/signoff/NAME``, every check with the release bars, ``record`` comparing with the
figures just recorded). ``signoff`` refuses ``--record`` in a release run.

============ =============== =============== ======== ======== ============= ========= =========
level        recording run   release run     setup    hold     drop          power     clock
                                                                                       slew, TT
============ =============== =============== ======== ======== ============= ========= =========
tbu_slice    PASS, 28 passed PASS, 29 passed +31.6 ps +11.2 ps 0.55% ``VDD`` 37.68 mW  26.3 ps
tbu_slice_b  PASS, 29 passed PASS, 30 passed +31.3 ps +11.2 ps 0.55% ``VDD`` 37.66 mW  26.3 ps
tbu          9 passed        PASS, 30 passed +35.9 ps +5.3 ps  0.66% ``VSS`` 311.93 mW 31.1 ps
tbu_b        10 passed       PASS, 31 passed +34.5 ps +5.3 ps  0.66% ``VSS`` 311.71 mW 31.1 ps
============ =============== =============== ======== ======== ============= ========= =========

Slack is at SS for setup and at FF for hold, the worse of both modes; drop at TT with the
workload's activity, the worse rail; power at TT (SRAM part estimated). Not applicable in the
release runs: ``antenna`` (the kit has no antenna rules), ``rebuilt`` and ``faults`` (none
listed), ``frozen`` in the base levels and ``levels`` in the slices; ``record`` is N/A in a
recording run. The clone's ``runs/signoff.csv`` after the recording runs is the one committed
with this record.

The slices' figures equal release 1.2's (setup, hold, drop, clock slew, coverage, mutants, cell
counts) but for power under the workload: 37.68 mW against 37.86 mW (stepping B: 37.66 against
37.83), because the slice's bench, which runs the whole unit, now gates the slice's clock at the
spine where the slice idles.

The stepping-B slice's ``frozen`` check against the base slice's final DEF: base layers, pins,
pin order, outline and clock tree 0 changes; ``eco_cells`` 0 (at most 300). The stepping-B top's:
the same five items 0 changes; 0 cells added, removed, resized or moved; ``eco_cells`` 0 (at
most 0).

The tops' worst setup path is now an AXI ready input, ``m_axi_arready`` into
``u_rd_merge.araddr[4]``, +35.9 ps at SS (release 1.2: ``m_axi_rdata[115]`` at +4.6 ps; run
top-setup-gap gives the cause and the fix). The worst hold path is an AXI read-data input,
``m_axi_rdata[228]`` into ``u_rd_merge.r_beat[228]``, +5.3 ps at FF (release 1.2: +11.5 ps inside
the write merge): the final repair's setup margin took delay out of these input paths.

Sign-off mutants
~~~~~~~~~~~~~~~~

The top's draw (both revisions) catches 28 of 30 mutants (1 more proved equivalent) and 17 of 20
control mutants; release 1.2's caught 29 of 30 and 17 of 20. The survivors, all in the slice's
logic as the unit bench drives it (``build/signoff/tbu/report.json``, notes of ``mutants``):

* 22: the test enable of a slice's visibility-reader gate inverted (``rtl/common/clk_gate.sv``,
  that gate then always passes the clock in functional mode: power only);
* 27: ``last_seen`` stuck at 1 in a slice's end-of-bin-pass condition (``rtl/slice/slice_ctl.sv``,
  line 89);
* control 91: ``pass_next == FLUSH`` stuck at 1 in a slice's next-flush enable;
* control 95: a reset constant of a slice's visibility reader inverted;
* control 103: ``vis_state_read`` stuck at 1 in a slice's state-read select.

No better test was written for them in this release: the bench is locked, and new tests go in
new files.


Power: before and after
-----------------------

Standard-cell power of the unit at TT (``make measure-idle``, SRAMs left out; base):

====================================== ============= ============= =================
figure                                 release 1.2   release 1.3   change
====================================== ============= ============= =================
full load (first bin pass)             147.483 mW    147.693 mW    +0.14%
idle (every gate closed)               14.572 mW     2.379 mW      -83.7%
idle / full load                       9.88%         1.61%
clock gates closed in the idle window  73 of 73      80 of 80
====================================== ============= ============= =================

Of the 2.379 mW idle, 1.109 mW is the top's clock trunk and trees, 0.704 mW the top registers on
the ungated ``clk`` (the enable registers of the gates, the command and reset controllers and
setup's input stage among them) and 0.560 mW leakage; each slice draws 0.054 to 0.055 mW idle,
leakage alone (``build/measure/idle/idle.rpt``). Release 1.3 adds the eight branch gates; its top
has one copy fewer of setup's gate (the clock trunk gives a gate a copy in each column that holds
its registers, and setup's registers now lie in two columns, not three), so 80 gates against 73.

Power at TT under the workload from sign-off (``power_mw``): the top with its eight slices
311.93 mW (release 1.2: 313.19 mW), stepping B 311.71 mW (312.91 mW); each slice 37.68 mW
(37.86 mW), stepping B 37.66 mW (37.83 mW).

Stepping B (``make measure-b``): full load 147.758 mW (release 1.2: 147.548 mW, +0.14%), idle
2.378 mW (14.572 mW), 1.61% (9.88%), 80 of 80 gates closed in the idle window
(``build/measure_b/idle/idle.rpt``).

Measurements
------------

=========================================================================== ==================== ====================
measurement                                                                 base                 stepping B
=========================================================================== ==================== ====================
SLVT share, slice / top / unit (``measure-vt``)                             7.62 / 11.64 / 8.10% 7.62 / 11.64 / 8.10%
scan chains, slice / unit, longest (``measure-scan``, ``measure-scan-top``) 422 / 459            422 / 459
outputs known after reset (``measure-xprop``)                               all 11               all 11
idle / full load (``measure-idle``)                                         1.61%                1.61%
flat timing, registers: setup SS / hold FF                                  +31.6 / +11.2 ps     +31.3 / +11.2 ps
flat timing, port paths: setup SS / hold FF                                 +34.9 / +4.6 ps      +34.9 / +4.6 ps
routed base slice against the RTL (``equiv-slice-final``)                   EQUIVALENT           --
discard bench on the B slice netlist (``bench-netlist-b``)                  --                   PASS
=========================================================================== ==================== ====================


Excerpts of the release runs' reports
-------------------------------------

Item texts of ``build/signoff/NAME/report.json``::

   tbu_slice     slack/setup/func/SS: 0.031588 ns (at least 0), u_bc_fifo.entry[0][155]$_DFFE_PP_/QN to u_walker.value[2][19]$_DFFE_PP_/D
   tbu_slice     slack/hold/func/FF: 0.011155 ns (at least 0), u_wq.tail_addr[2][9]$_DFFE_PP_/QN to u_wq.tail_addr[2][5]$_DFFE_PP_/SI
   tbu_slice     ir/drop/VDD: 0.547 % (at most 2), 3.83 mV at clkbuf_leaf_7__07297_ (105.57, 122.85)
   tbu_slice     ir/drop/VSS: 0.52343 % (at most 2), 3.66 mV at clkbuf_leaf_7__07297_ (105.57, 122.58)
   tbu_slice     rtl/registers: 6581 of 6736 registers' next states proved equal to the RTL
   tbu_slice     drc/deck: ran 258 rules; markers in /var/cache/killifish-bin/build-rel13/signoff/tbu_slice/drc/violations.txt
   tbu_slice     lvs/shorts: 0 shorts
   tbu_slice     clocks/slew/func/TT: 26.331 ps (at most 60), u_walker.queue[3][58]$_DFFE_PP_/CLK; 0 of 6740 pins over
   tbu_slice_b   slack/setup/func/SS: 0.031334 ns (at least 0), u_bc_fifo.entry[0][155]$_DFFE_PP_/QN to u_walker.value[2][19]$_DFFE_PP_/D
   tbu_slice_b   slack/hold/func/FF: 0.011155 ns (at least 0), u_wq.tail_addr[2][9]$_DFFE_PP_/QN to u_wq.tail_addr[2][5]$_DFFE_PP_/SI
   tbu_slice_b   ir/drop/VDD: 0.54871 % (at most 2), 3.84 mV at clkbuf_leaf_7__07297_ (105.57, 122.85)
   tbu_slice_b   ir/drop/VSS: 0.52514 % (at most 2), 3.68 mV at clkbuf_leaf_7__07297_ (105.57, 122.58)
   tbu_slice_b   rtl/registers: 6592 of 6746 registers' next states proved equal to the RTL
   tbu_slice_b   frozen/base_layers: 0 changes
   tbu_slice_b   frozen/clock_tree: 0 changes
   tbu_slice_b   frozen/pins: 0 changes
   tbu_slice_b   goals/eco_cells: 0 (at most 300)
   tbu_slice_b   drc/deck: ran 258 rules; markers in /var/cache/killifish-bin/build-rel13/signoff/tbu_slice_b/drc/violations.txt
   tbu_slice_b   lvs/shorts: 0 shorts
   tbu_slice_b   clocks/slew/func/TT: 26.315 ps (at most 60), u_walker.queue[3][58]$_DFFE_PP_/CLK; 0 of 6740 pins over
   tbu           slack/setup/func/SS: 0.035911 ns (at least 0), m_axi_arready to u_rd_merge.araddr[4]$_DFFE_PP_/D
   tbu           slack/hold/func/FF: 0.005321 ns (at least 0), m_axi_rdata[228] to u_rd_merge.r_beat[228]$_DFF_P_/D
   tbu           ir/drop/VDD: 0.61229 % (at most 1), 4.29 mV at g_slice[2].u_slice (423.198, 250.06)
   tbu           ir/drop/VSS: 0.65557 % (at most 1), 4.59 mV at g_slice[1].u_slice (253.998, 249.676)
   tbu           rtl/registers: 6869 of 7105 registers' next states proved equal to the RTL
   tbu           levels/tbu_slice: build/signoff/tbu_slice/report.json says PASS
   tbu           drc/deck: ran 258 rules; markers in /var/cache/killifish-bin/build-rel13/signoff/tbu/drc/violations.txt
   tbu           lvs/shorts: 0 shorts
   tbu           clocks/slew/func/TT: 31.052 ps (at most 60), u_wr_merge.u_chain.stage_payload[2][139]$_DFFE_PP_/CLK; 0 of 7136 pins over
   tbu_b         slack/setup/func/SS: 0.034456 ns (at least 0), m_axi_arready to u_rd_merge.araddr[4]$_DFFE_PP_/D
   tbu_b         slack/hold/func/FF: 0.005322 ns (at least 0), m_axi_rdata[228] to u_rd_merge.r_beat[228]$_DFF_P_/D
   tbu_b         ir/drop/VDD: 0.61186 % (at most 1), 4.28 mV at g_slice[2].u_slice (423.198, 250.06)
   tbu_b         ir/drop/VSS: 0.65514 % (at most 1), 4.59 mV at g_slice[1].u_slice (253.998, 249.676)
   tbu_b         rtl/registers: 6874 of 7105 registers' next states proved equal to the RTL
   tbu_b         levels/tbu_slice: build/signoff/tbu_slice_b/report.json says PASS
   tbu_b         frozen/base_layers: 0 changes
   tbu_b         frozen/clock_tree: 0 changes
   tbu_b         frozen/pins: 0 changes
   tbu_b         goals/eco_cells: 0 (at most 0)
   tbu_b         drc/deck: ran 258 rules; markers in /var/cache/killifish-bin/build-rel13/signoff/tbu_b/drc/violations.txt
   tbu_b         lvs/shorts: 0 shorts
   tbu_b         clocks/slew/func/TT: 31.052 ps (at most 60), u_wr_merge.u_chain.stage_payload[2][139]$_DFFE_PP_/CLK; 0 of 7136 pins over


Open
----

* The top's sign-off hold is +5.3 ps, on the AXI read-data inputs, where release 1.2 read
  +11.5 ps; the flat check's port paths read +4.6 ps of hold at FF.
* Two mutants of the top's draw survive where release 1.2's draw left one (Sign-off mutants).
* ``scan_clock`` is a listed miss of ``make bench`` (``tb/pending``): the locked slice checker
  samples the slice's pins on the slice's own clock, which the branch gate now stops while the
  unit idles, and so misses the cycle in which ``scan_en`` rises.
* Most terms of the branch gates' enable are not seen by the bench (``doc/verification.rst``,
  Slice branch gate check), and the AXI term is shared by all slices.
* The slice's sign-off power differs from release 1.2's (37.68 against 37.86 mW) though its
  layout does not: the slice's bench activity is gated at the spine now.
* The stepping-B top's synthesis count rose to 26,831 cells (base 25,329; release 1.2: 25,273
  and 25,199); the cause has not been looked into. Its layout is the base top's with two nets
  rewired.


Targets and open items at release
---------------------------------

The README's table of release 1.3 (commit 304dbde), every figure from this run:

====================================== ===================== =========================== =========================== ======================================
target                                 limit                 base                        stepping B                  run
====================================== ===================== =========================== =========================== ======================================
sign-off verdict, slice                SIGNOFF PASS          release PASS (29)           release PASS (30)           release-1.3 (release runs)
sign-off verdict, top                  SIGNOFF PASS          release PASS (30)           release PASS (31)           release-1.3 (release runs)
core clock, setup at SS, slice / top   909 ps, slack >= 0    +31.6 / +35.9 ps            +31.3 / +34.5 ps            release-1.3 (sign-off ``slack``)
hold at FF, slice / top                slack >= 0            +11.2 / +5.3 ps             +11.2 / +5.3 ps             release-1.3 (sign-off ``slack``)
flat timing, setup at SS / hold at FF  slack >= 0            +31.6 / +11.2 ps            +31.3 / +11.2 ps            release-1.3 (``measure-flat``)
flat timing, port paths, setup / hold  slack >= 0            +34.9 / +4.6 ps             +34.9 / +4.6 ps             release-1.3 (``measure-flat``)
binning throughput                     <= 2.0 cycles/prim.   1.997                       1.997                       release-1.3 (bench ``workload``)
replay latency                         <= 11 cycles          9                           9                           release-1.3 (bench ``replay_latency``)
cells, slice / top (synthesis)         58,000 / 34,000       30,488 / 25,329             30,158 / 26,831             release-1.3 (sign-off ``size``)
slices, total cells (synthesis)        6 or 8, about 250,000 8, 268,824                  8, 267,686                  release-1.3 (sign-off ``size``)
stepping-B slice ECO                   <= 300 a slice        --                          metal only: 0 added + 0     release-1.3 (sign-off ``goals``)
                                                                                         moved
stepping-B top ECO                     metal only            --                          metal only: 0 cells         release-1.3 (sign-off ``frozen``)
frozen items against the base          0 changes             --                          0 in each of 5 items,       release-1.3 (sign-off ``frozen``)
                                                                                         both levels
slice die area (frozen outline)        19,500 to 20,300 um2  20,109 um2                  20,109 um2                  release-1.3 (sign-off ``goals``)
top die area (frozen outline)          <= 219,000 um2        214,896 um2                 214,896 um2                 release-1.3 (sign-off ``goals``)
static IR drop, slice / top            2.0% / 1.0%           0.55% / 0.66%               0.55% / 0.66%               release-1.3 (sign-off ``ir``)
power at TT, slice / top               (estimate)            37.68 / 311.93 mW           37.66 / 311.71 mW           release-1.3 (sign-off ``power``)
SLVT share, slice / top / unit         <= 28% each level     7.62 / 11.64 / 8.10%        7.62 / 11.64 / 8.10%        release-1.3 (``measure-vt``)
idle / full-load cell power, unit      <= 15% (goal 3%)      1.61% (9.88% in 1.2)        1.61% (9.88% in 1.2)        release-1.3 (``measure-idle``)
full-load cell power, unit             <= 1% over 1.2's      147.69 mW (+0.14%)          147.76 mW (+0.14%)          release-1.3 (``measure-idle``)
clock gates closed in the idle window  every gate            80 of 80                    80 of 80                    release-1.3 (``measure-idle``)
top signal pins against release 1.2    0 moved               0 of 1,449 moved            0 of 1,449 moved            release-1.3 (``make handoff``)
scan chains of a slice, shifted        <= 500 flops          16, longest 422             16, longest 422             release-1.3 (``measure-scan``)
scan chains of the unit, shifted       <= 500 flops          144, longest 459            144, longest 459            release-1.3 (``measure-scan-top``)
outputs known after reset (4-state)    every control output  all 11                      all 11                      release-1.3 (``measure-xprop``)
clock slew at TT, slice / top          <= 60 ps              26.3 / 31.1 ps              26.3 / 31.1 ps              release-1.3 (sign-off ``clocks``)
lines, branches covered, slice         >= 90%                99.2%, 98.4%                99.2%, 98.4%                release-1.3 (sign-off ``coverage``)
lines, branches covered, top           >= 90%                99.5%, 99.1%                99.5%, 99.1%                release-1.3 (sign-off ``coverage``)
mutants caught, all / control, slice   26/30 and 14/20       28/30, 20/20                28/30, 20/20                release-1.3 (sign-off ``mutants``)
mutants caught, all / control, top     26/30 and 14/20       28/30, 17/20                28/30, 17/20                release-1.3 (sign-off ``mutants``)
routed base slice against the RTL      EQUIVALENT            EQUIVALENT                  --                          release-1.3 (``equiv-slice-final``)
discard bench on the B slice netlist   BENCH PASS            --                          PASS                        release-1.3 (``bench-netlist-b``)
clean cycle, ``make release``          4 h 30 min (goal)     4 h 01 min                  (the same run)              release-1.3
====================================== ===================== =========================== =========================== ======================================

Release 1.3's open items were:

* The SRAMs are the platform's stand-ins with typical-only views; timing on SRAM paths, power
  and IR drop are estimates (``doc/integration.rst``, Known limits).
* ``scan_clock`` is a listed miss of ``make bench`` (``tb/pending``): the locked slice checker
  cannot follow a slice clock that is gated at the spine when ``scan_en`` rises while the unit
  idles. The new slice gate checker passes every shift edge of that test.
* Most terms of the slice gates' enable are not seen by the bench: with any one of them left out
  but the command, reset and enable-reset terms, every test still passes, since a slice's
  pass keeps its command term on (``doc/verification.rst``, Slice branch gate check). The AXI
  term is shared by all slices (the merges count transfers by port), so a slice that has
  finished stays clocked while another has a transfer outstanding: 6.4% of the slice edges of
  the workload run, in the visibility and replay passes.
* The top's sign-off hold is +5.3 ps (release 1.2: +11.5 ps), on the AXI read-data inputs,
  whose setup margin the final repair raised; the flat check's port paths read +4.6 ps of hold
  at FF.
* The sign-off mutant draw of the top leaves two mutants alive in the slice's logic
  (``runs/release-1.3.rst``, Sign-off mutants); release 1.2's draw left one.
* The stepping-B top's synthesis count is 26,831 cells against the base top's 25,329 (release
  1.2: 25,273 against 25,199); its layout is the base top's with two nets rewired. The cause of
  the larger count has not been looked into.
* The base slice's ``rtl`` miss of the clean run of 91cfd82 (release 1.0) has no known cause;
  it has not come back in any later whole run of the slice, this run's among them ("6581 of
  6736 registers' next states proved equal to the RTL"). ``make equiv-slice-final`` proves the
  routed base slice's final netlist equal to the RTL.
