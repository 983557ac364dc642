Run chain-rate
==============

The merge chains made to carry one request a cycle to the port, the top laid out again on them,
and every level of both revisions built from a clean clone and signed off by ``make release``.
Sign-off command: ``signoff 1.6d`` (``signoff --version``, and the ``version`` of every
``report.json`` of this run).

The change
----------

In the merge chain of run merge-grant a stage granted a slice only when it would be empty in the
next cycle, and in that cycle, the cycle of the slice's registered ready, it was reserved for the
slice and held nothing: the payload was loaded only at the end of it. Every request taken from a
slice cost one cycle of the chain's output, so with requests from several slices the chain
carried about 0.7 a cycle. Streams whose line writes stay at or below one a cycle, spread over
the slices, binned at up to 3.012 cycles a primitive. Cycle by cycle, on the stream of two
side-by-side tiles with 8 slices: slices 0, 1, 4 and 5 held ``wr_valid`` with lines waiting while
the chain's output to AW and W was empty every third cycle.

Two designs were tried in the working checkout before the one kept:

* Two entries a stage, granting while the stage would hold at most one entry in the next cycle.
  The new streams read 1.501, 1.996 to 1.998 and 2.001 to 2.002; the layout's scan stitching
  stopped on a chain of 543 flops, over the flow's 497 (the statement of work's 500): the top
  has 15 chains on ``clk`` with 6,898 flops on them in run merge-grant, and the second entries
  add about 1,330 (four stages of 294 bits for writes and of 38 for reads).
* A variant of it in which a slice's turn held the upstream stage back only when taking it would
  leave no room for the slice's grant; the figures did not change.

The kept design (commit 34ca541) decides a cycle ahead who fills each stage's single head: one of
its slices, through the registered ``wr_ready`` or ``rd_ready``, or the upstream stage, through a
registered ``go`` telling the upstream stage that its head is taken. A stage decides so only when
its head will be free at the end of the next cycle, empty or taken downstream then; the decision
of the stage downstream is made in the same cycle, and the last stage's comes from the output.
The write and read outputs take the chain's requests into two skid entries, written and read in
turn, and give the chain ``out_room`` from their registers: the chain may hand over in the next
cycle while the entries hold at most one, counting the one handed over now. Every enable and
select of the payload registers is a register; ``AWREADY``, ``WREADY`` and ``ARREADY`` reach the
output registers and the skid and outstanding counters alone. The top gains 346 registers
(7,053 to 7,399) and 1,842 cells at synthesis (25,417 to 27,259); its scan chains grow from 460
to 483 flops.

Bench: ``make bench`` and ``make bench-b`` pass every run (``workload`` at 1.994 cycles a
primitive, 1.997 before), the four-state bench passes its 12 runs, and the top's APB unit bench
passes on both revisions. The rate bench (``doc/verification.rst``, Binning rate):

============== ================ ================ ================ ================
stream         merge-grant, 8   merge-grant, 6   chain-rate, 8    chain-rate, 6
============== ================ ================ ================ ================
``rate_fill``  2.000            2.000            2.000            2.000
``rate_evict`` 2.000            2.000            2.000            2.000
``rate_mixed`` 2.072            2.165            1.501            1.501
``rate_side``  2.756            2.998            1.998            2.000
``rate_stack`` 3.012            2.998            2.003            2.002
============== ================ ================ ================ ================

Cycles a primitive over records 64 to 999, the same on both revisions; the merge-grant columns
are the RTL of commit 06678b5. ``rate_stack`` is a listed miss in ``tb/pending``, one row for
each of its four runs with its figure. In its bin pass (8 slices, base) the port takes an AW in
every cycle: 1,992 lines, the first at cycle 956 and the last at 2,947, no gap. In the window
every primitive writes two lines, one a cycle at two cycles a primitive, which is all that the
port carries; the window's figure is then 2.0 plus the lines queued in the unit at record 64 (67
of the 122 lines of records 0 to 64 written, 55 queued) less those queued at record 999 (52),
over 935 records: 1,873 cycles. ``rate_side`` reads 1.998 in the same way, with 53 lines queued
at record 64 and 55 at record 999. The chain of two entries a stage read 2.001 for
``rate_stack``, with 54 lines queued at record 999.

Layout
------

A first layout of the kept chain, with skid entries that shifted (the older entry moving up
when taken), put ``AWREADY`` and ``WREADY`` on the enable and select of the 294 bits of the first
entry: ``u_wr_merge.skid_payload[0][97]`` was among the worst endpoints of the repair after clock
tree synthesis (-11.4 ps before the last rounds). It was stopped in detailed routing, and the
entries were made to be written and read in turn, as commit 34ca541 has them.

The top was then laid out on commit 34ca541's RTL with the flow unchanged since release 1.3
(final repair margins 35 ps setup, 12 ps hold; pins from ``flow/tbu/pins.csv``). Its routing log
reads
+27.4 ps of setup at SS and +12.1 ps of hold at FF after the last repair round; the repair's
rounds ended short of the 35 ps target ("The rounds end short of the target (setup)"). Global
routing: 355 tracks over on 353 gcell edges, all with free tracks. Sign-off of that layout in the
working checkout (``--only slack``) read +27.7 ps and +12.0 ps. The clean run below rebuilt the
same final DEFs of both tops byte for byte (``cmp`` against the working checkout's).

The spare cells are placed as before: 99 groups, 1,584 cells, 166.0 um2; their flops take the
clock of the nearest register: 27 on the ``u_wr_merge`` gate, 16 ``u_setup``, 14 ``u_rd_merge``,
12 ``u_rp_merge``, 11 ``u_bcast`` and 19 on ``clk``.

The run
-------

A clean clone of commit 7da00e5, with the locked limits beside it and ``build/`` a link to an
empty folder, ran these commands one after the other from a script, unattended, from 19:41:36
(UTC, all times below)::

   signoff lock
   make -j4 release SIGNOFF_SLOTS=2 SIGNOFF_JOBS=7
   make handoff

Nothing else was run in the clone. CI ran beside it once, in another clean clone of the same
commit, with an empty ``HOME`` and a bare environment: 13 passed, 0 failed, 1,542 s.

The layouts were built in order: the base slice (GDS at 19:43), the stepping-B slice by its
metal-only ECO (19:44), the base top (19:52) and the stepping-B top by its metal-only ECO
(19:53). Times of the runs and of the measurement lane, from the script's log and the sign-off
slots' lines:

========================================================== ======== ======== =====================
step                                                       start    end      result
========================================================== ======== ======== =====================
recording run ``tbu_slice`` (whole)                        19:44:10 20:09:53 PASS, 28 passed
recording run ``tbu_slice_b`` (whole)                      19:45:22 20:12:02 PASS, 29 passed
recording run ``tbu`` (the recorded figures' checks)       20:12:08 20:30:02 9 passed
recording run ``tbu_b`` (the recorded figures' checks)     20:30:02 20:40:53 10 passed
release run ``tbu_slice``                                  20:09:53 20:32:11 PASS, 29 passed
release run ``tbu_slice_b``                                20:40:53 21:00:04 PASS, 30 passed
release run ``tbu``                                        20:40:53 21:38:53 PASS, 30 passed
release run ``tbu_b``                                      21:38:53 22:47:24 PASS, 31 passed
lane: ``equiv-slice-final``                                19:44:10 19:44:28 EQUIVALENT
lane: ``bench-netlist-b``                                  19:45:22 19:54:54 BENCH_NETLIST PASS
lane: ``measure-layout`` (Vt, scan, scan-top, xprop)       19:54:54 20:00:32 all PASS
lane: ``measure-b-layout``                                 20:00:32 20:06:21 all PASS
lane: ``measure-runs`` (idle power, flat timing)           21:38:53 22:13:17 both PASS
lane: ``measure-b-runs``                                   22:47:24 23:14:13 both PASS
``make handoff``                                           23:14:13 23:15:59 48 files
========================================================== ======== ======== =====================

Two top runs never went side by side (lock ``build/signoff.top``), and no sign-off run was
started by hand. ``make release`` ended at 23:14:13 with no error, 3 h 33 min after it started (run
merge-grant: 3 h 30 min). The release runs of the tops took 58 and 69 minutes, most of it in
DRC.

``make handoff`` wrote the 48 hand-off views of both revisions (``MANIFEST.txt`` names commit
7da00e5). Each top's abstract was compared with the pin table after it was written: 1,449 signal
pins compared, 0 differ, in both revisions. The manifest names run chain-rate as the layout run
of both tops.

SHA-256 of the final DEFs, for later comparison::

   5102d6efce816ba571fca639b070839cd2608eb1fc291152f8e7dad9d8dd259b  build/tbu_slice/final/tbu_slice.def
   1488f48009a581a4f104ed367f09fea643732dc70263002a103a9ce0ca14490d  build/stepping_b/slice/tbu_slice.def
   e72a1479d6285d3c799234c2522e5dc37688abe562c913bbd22ef62c82156cd3  build/tbu/final/tbu.def
   fbfd7bb3fd4e6c71383f750b7a9c29eab85e44b4ccd9349131a5ec63952bf24c  build/stepping_b/top/tbu.def

The slices' final DEFs equal run merge-grant's (the same SHA-256, ``runs/merge-grant.rst``): no
input of theirs changed. Their sign-off figures are run merge-grant's but those that the unit
bench's activity sets: power under the workload, 37.54 mW against 37.69 mW (stepping B 37.51
against 37.66), and the IR drop that follows it, 0.537% against 0.547% on ``VDD``.

Pictures
--------

Drawn with ``scripts/layout_picture.tcl`` (the Makefile's picture targets) from the final DEFs of
the working checkout, which equal this run's byte for byte (``build/tbu/final/tbu.def``,
``build/stepping_b/top/tbu.def``); the slices did not change, so release 1.2's slice pictures
stand for them.

* ``pictures/tbu_chain_rate_routed.png``: the routed base top.
* ``pictures/tbu_chain_rate_slice_gates.png``: the base top with the eight branch gates, their
  enable registers and the branch buffers highlighted (``make picture-slice-gates``).
* ``pictures/tbu_chain_rate_spares.png``: the base top's spare cells highlighted.
* ``pictures/tbu_b_chain_rate_routed.png`` and ``pictures/tbu_b_chain_rate_rev_ties.png``: the
  routed stepping-B top, and its revision field's 32 tie cells highlighted.

.. image:: pictures/tbu_chain_rate_routed.png
   :width: 480

Recording and release runs
--------------------------

Each level has a recording run (``build/signoff/NAME.record``; the whole run for a slice, the
checks that give the recorded figures for a top, with ``--record``), then its release run
(``build/signoff/NAME``, every check with the release bars, ``record`` comparing with the
figures just recorded).

============ =============== =============== ======== ======== ============= ========= =========
level        recording run   release run     setup    hold     drop          power     clock
                                                                                       slew, TT
============ =============== =============== ======== ======== ============= ========= =========
tbu_slice    PASS, 28 passed PASS, 29 passed +31.6 ps +11.2 ps 0.54% ``VDD`` 37.54 mW  26.3 ps
tbu_slice_b  PASS, 29 passed PASS, 30 passed +31.3 ps +11.2 ps 0.54% ``VDD`` 37.51 mW  26.3 ps
tbu          9 passed        PASS, 30 passed +27.7 ps +12.0 ps 0.65% ``VSS`` 311.22 mW 27.8 ps
tbu_b        10 passed       PASS, 31 passed +28.1 ps +12.0 ps 0.65% ``VSS`` 310.89 mW 27.8 ps
============ =============== =============== ======== ======== ============= ========= =========

Slack is at SS for setup and at FF for hold, the worse of both modes; drop at TT with the
workload's activity, the worse rail; power at TT (SRAM part estimated). Not applicable in the
release runs: ``antenna`` (the kit has no antenna rules), ``rebuilt`` and ``faults`` (none
listed), ``frozen`` in the base levels and ``levels`` in the slices; ``record`` is N/A in a
recording run. The clone's ``runs/signoff.csv`` after the recording runs is the one committed
with this record.

The stepping-B slice's ``frozen`` check against the base slice's final DEF: base layers, pins,
pin order, outline and clock tree 0 changes; ``eco_cells`` 0 (at most 300). The stepping-B top's:
the same five items 0 changes; 0 cells added, removed, resized or moved, 4 nets with changed
pins and 30 nets routed again by the ECO (``build/stepping_b/top/eco/eco.log``), 32 nets
rerouted as sign-off counts them (``nets_rerouted``); ``eco_cells`` 0 (at most 0).

The tops' worst setup path is an AXI ready input, ``m_axi_wready`` into
``u_wr_merge.skid_count[1]`` (the write output's skid counter, which counts a line that goes to
AW and W), +27.7 ps at SS (run merge-grant: ``m_axi_arready`` into ``u_rd_merge.araddr[6]``,
+32.2 ps). No corner's or mode's worst path ends in a merge chain. The worst hold path is
``u_wr_merge.wdata[18]`` to the scan input of ``u_wr_merge.wdata[7]``, +12.0 ps at FF (run
merge-grant: +11.6 ps). The clock tree: slew 27.8 ps at TT (27.5 ps), mean arrival at the top's
port registers 657.6 ps at SS (644.8 ps), port skew 9.9 ps at SS (15.4 ps).

Synthesis counts: the base top 27,259 cells (run merge-grant: 25,417), 7,399 registers (7,053);
the stepping-B top 26,981 (26,331); the unit 270,754 and 267,836 (268,912 and 267,186). The
stepping-B top now synthesizes to fewer cells than the base; why the two counts differ has not
been looked into.

Sign-off mutants
~~~~~~~~~~~~~~~~

The top's draw catches 28 of 30 mutants (1 more proved equivalent) and 17 of 20 control mutants,
as in run merge-grant, with the same survivors, all in the slice's logic as the unit bench drives
it (22, 27, control 91, 95 and 103; ``runs/release-1.3.rst``, Sign-off mutants). One mutant of
the draw falls in ``rtl/top/merge_chain.sv`` (``local_request`` of stage 1 inverted) and is
caught by ``axi_delay``. The slices' draws catch 28 of 30 and 20 of 20.

Power
-----

Standard-cell power of the unit at TT (``make measure-idle``, SRAMs left out):

====================================== ============= ============= ============= =============
figure                                 release 1.2   merge-grant   chain-rate    B, chain-rate
====================================== ============= ============= ============= =============
full load (first bin pass)             147.483 mW    148.464 mW    148.721 mW    148.788 mW
idle (every gate closed)               14.572 mW     2.433 mW      2.403 mW      2.402 mW
idle / full load                       9.88%         1.64%         1.62%         1.61%
clock gates closed in the idle window  73 of 73      81 of 81      81 of 81      81 of 81
====================================== ============= ============= ============= =============

Full load is 0.84% over release 1.2's (bound: 1%), 0.70% over release 1.3's 147.693 mW and 0.17%
over run merge-grant's; the top's part is 15.503 mW (merge-grant: 15.888 mW) and the slices'
133.218 mW (132.576 mW). The full-load window is the same span of the first bin pass as before
(1,040 to 3,208 ns), while the workload as a whole ends sooner (replay done at cycle 13,145
against 14,860), so more of its work may fall in the window; that this is the cause of the
slices' rise has not been shown. Of the 2.403 mW idle, 1.112 mW is
the top's clock trunk and trees, 0.715 mW the top registers on the ungated ``clk`` and 0.571 mW
leakage (``build/measure/idle/idle.rpt``).

Power at TT under the workload from sign-off (``power_mw``): the top with its eight slices
311.22 mW (run merge-grant: 312.44 mW), stepping B 310.89 mW (312.16 mW); each slice 37.54 mW
(37.69 mW), stepping B 37.51 mW (37.66 mW).

Measurements
------------

=========================================================================== ==================== ====================
measurement                                                                 base                 stepping B
=========================================================================== ==================== ====================
SLVT share, slice / top / unit (``measure-vt``)                             7.62 / 12.74 / 8.26% 7.62 / 12.74 / 8.26%
scan chains, slice / unit, longest (``measure-scan``, ``measure-scan-top``) 422 / 483            422 / 483
outputs known after reset (``measure-xprop``)                               all 11               all 11
idle / full load (``measure-idle``)                                         1.62%                1.61%
flat timing, registers: setup SS / hold FF                                  +31.6 / +11.2 ps     +31.3 / +11.2 ps
flat timing, port paths: setup SS / hold FF                                 +27.6 / +14.3 ps     +27.6 / +14.3 ps
routed base slice against the RTL (``equiv-slice-final``)                   EQUIVALENT           --
discard bench on the B slice netlist (``bench-netlist-b``)                  --                   PASS
=========================================================================== ==================== ====================

The flat check's worst port path for setup is the sign-off's, ``m_axi_wready`` into
``u_wr_merge.skid_count[1]`` (+27.6 ps, sign-off +27.7 ps); for hold ``m_axi_rdata[174]`` into
``u_rd_merge.r_beat[174]`` (+14.3 ps). The output ``m_axi_arvalid``, which the flat check read at
+20.4 ps in run merge-grant against sign-off's +88.2 ps, is no longer among its worst paths, so
its reading of that output is not in this run's report; the cause of that disagreement was not
looked into.

Excerpts of the release runs' reports
-------------------------------------

Item texts of ``build/signoff/NAME/report.json``::

   tbu_slice     slack/setup/func/SS: 0.031588 ns (at least 0), u_bc_fifo.entry[0][155]$_DFFE_PP_/QN to u_walker.value[2][19]$_DFFE_PP_/D
   tbu_slice     slack/hold/func/FF: 0.011155 ns (at least 0), u_wq.tail_addr[2][9]$_DFFE_PP_/QN to u_wq.tail_addr[2][5]$_DFFE_PP_/SI
   tbu_slice     ir/drop/VDD: 0.53714 % (at most 2), 3.76 mV at clkbuf_leaf_7__07297_ (105.57, 122.85)
   tbu_slice     ir/drop/VSS: 0.514 % (at most 2), 3.6 mV at clkbuf_leaf_7__07297_ (105.57, 122.58)
   tbu_slice     rtl/registers: 6581 of 6736 registers' next states proved equal to the RTL
   tbu_slice     drc/deck: ran 258 rules; markers in build/signoff/tbu_slice/drc/violations.txt
   tbu_slice     lvs/shorts: 0 shorts
   tbu_slice     clocks/slew/func/TT: 26.331 ps (at most 60), u_walker.queue[3][58]$_DFFE_PP_/CLK; 0 of 6740 pins over
   tbu_slice_b   slack/setup/func/SS: 0.031334 ns (at least 0), u_bc_fifo.entry[0][155]$_DFFE_PP_/QN to u_walker.value[2][19]$_DFFE_PP_/D
   tbu_slice_b   slack/hold/func/FF: 0.011155 ns (at least 0), u_wq.tail_addr[2][9]$_DFFE_PP_/QN to u_wq.tail_addr[2][5]$_DFFE_PP_/SI
   tbu_slice_b   ir/drop/VDD: 0.539 % (at most 2), 3.77 mV at clkbuf_leaf_7__07297_ (105.57, 122.85)
   tbu_slice_b   ir/drop/VSS: 0.51571 % (at most 2), 3.61 mV at clkbuf_leaf_7__07297_ (105.57, 122.58)
   tbu_slice_b   rtl/registers: 6592 of 6746 registers' next states proved equal to the RTL
   tbu_slice_b   frozen/base_layers: 0 changes
   tbu_slice_b   frozen/clock_tree: 0 changes
   tbu_slice_b   frozen/pins: 0 changes
   tbu_slice_b   goals/eco_cells: 0 (at most 300)
   tbu_slice_b   drc/deck: ran 258 rules; markers in build/signoff/tbu_slice_b/drc/violations.txt
   tbu_slice_b   lvs/shorts: 0 shorts
   tbu_slice_b   clocks/slew/func/TT: 26.315 ps (at most 60), u_walker.queue[3][58]$_DFFE_PP_/CLK; 0 of 6740 pins over
   tbu           slack/setup/func/SS: 0.02774 ns (at least 0), m_axi_wready to u_wr_merge.skid_count[1]$_DFF_P_/D
   tbu           slack/hold/func/FF: 0.012011 ns (at least 0), u_wr_merge.wdata[18]$_DFFE_PP_/QN to u_wr_merge.wdata[7]$_DFFE_PP_/SI
   tbu           ir/drop/VDD: 0.60986 % (at most 1), 4.27 mV at g_slice[2].u_slice (423.198, 250.06)
   tbu           ir/drop/VSS: 0.653 % (at most 1), 4.57 mV at g_slice[1].u_slice (253.998, 249.676)
   tbu           rtl/registers: 7238 of 7467 registers' next states proved equal to the RTL
   tbu           levels/tbu_slice: build/signoff/tbu_slice/report.json says PASS
   tbu           drc/deck: ran 258 rules; markers in build/signoff/tbu/drc/violations.txt
   tbu           lvs/shorts: 0 shorts
   tbu           clocks/slew/func/TT: 27.76 ps (at most 60), u_wr_merge.skid_payload[1][274]$_DFFE_PP_/CLK; 0 of 7498 pins over
   tbu_b         slack/setup/func/SS: 0.02811 ns (at least 0), m_axi_wready to u_wr_merge.skid_count[1]$_DFF_P_/D
   tbu_b         slack/hold/func/FF: 0.012011 ns (at least 0), u_wr_merge.wdata[18]$_DFFE_PP_/QN to u_wr_merge.wdata[7]$_DFFE_PP_/SI
   tbu_b         ir/drop/VDD: 0.60943 % (at most 1), 4.27 mV at g_slice[2].u_slice (423.198, 250.06)
   tbu_b         ir/drop/VSS: 0.65243 % (at most 1), 4.57 mV at g_slice[1].u_slice (253.998, 249.676)
   tbu_b         rtl/registers: 7235 of 7467 registers' next states proved equal to the RTL
   tbu_b         levels/tbu_slice: build/signoff/tbu_slice_b/report.json says PASS
   tbu_b         frozen/base_layers: 0 changes
   tbu_b         frozen/clock_tree: 0 changes
   tbu_b         frozen/pins: 0 changes
   tbu_b         goals/eco_cells: 0 (at most 0)
   tbu_b         drc/deck: ran 258 rules; markers in build/signoff/tbu_b/drc/violations.txt
   tbu_b         lvs/shorts: 0 shorts
   tbu_b         clocks/slew/func/TT: 27.76 ps (at most 60), u_wr_merge.skid_payload[1][274]$_DFFE_PP_/CLK; 0 of 7498 pins over

Open
----

* The top's setup at SS is +27.7 ps (run merge-grant: +32.2 ps; release 1.3: +35.9 ps): the
  final repair's rounds ended short of its 35 ps target. It passes; a further round was not
  tried.
* ``rate_stack`` reads 2.003 (8 slices) and 2.002 (6 slices) cycles a primitive and is a listed
  miss: the port takes a line in every cycle of its bin pass, and the window's figure carries
  the difference between the lines queued at its ends (The change).
* The unit's full-load standard-cell power is 0.84% over release 1.2's (bound 1%); the rise since
  release 1.2 has not been taken apart.
* Two mutants of the top's draw survive, as before (Sign-off mutants).
* Most terms of the branch gates' enable are not seen by the bench (``doc/verification.rst``,
  Slice branch gate check), and the AXI term is shared by all slices.
* The two tops' synthesis counts differ (27,259 and 26,981 cells) for a reason not looked into.
* No test shows that no slice waits for ever at a merge stage; the argument is in
  ``doc/plan.rst``, Top-level ports.
