Run merge-grant
===============

The merge chains' grant after a handshake, the top laid out again on it, and every level of
both revisions built from a clean clone and signed off by ``make release``. Sign-off command:
``signoff 1.6d`` (``signoff --version``, and the ``version`` of every ``report.json`` of this
run).

The change
----------

``rtl/top/merge_chain.sv`` registered a slice's request as ``pending <= slice_valid &
~slice_ready`` and granted it from ``pending``: after a handshake in cycle ``n`` the slice's next
request was seen in ``n + 2`` and granted with its ready in ``n + 3``, so a slice handed over one
write or read every third cycle, below the tile pipeline's one entry every two cycles. Streams
in which a slice writes a line at every second entry or at every entry then binned at 2.064 and
3.001 cycles a primitive (``doc/verification.rst``, Binning rate).

A register ``served <= slice_valid & slice_ready`` marks the cycle after a handshake, and the
stage grants on ``pending | (served & slice_valid)``: a slice still valid in that cycle gets its
ready in the next, one request every two cycles. The upstream stage's priority and the column's
turns read ``pending`` as before, and no grant goes to a slice that is not valid. 16 flops more
(8 a chain), commit 748b03d. The rate bench reads 2.000 for both streams, both revisions, 8 and 6
slices; ``make bench`` and ``make bench-b`` pass every run, ``workload`` at 1.997 cycles a
primitive as before.

Layout
------

The top was laid out once on the new RTL with the flow unchanged since release 1.3 (final repair
margins 35 ps setup, 12 ps hold; pins from ``flow/tbu/pins.csv``). Its routing log reads
+32.4 ps of setup at SS and +9.3 ps of hold at FF after the last repair round; the repair's
three rounds ended short of the 35 ps target ("The rounds end short of the target", round 3
kept). Global routing: 363 tracks over on 352 gcell edges, 0 edges short of tracks. Sign-off of
that layout in the working checkout (``--only slack``) read +32.2 ps and +11.6 ps, and the
stepping-B top the same with ``frozen`` and ``eco_cells`` 0. The clean run below rebuilt the
same final DEFs byte for byte (``cmp`` against the working checkout's ``build/tbu/final/tbu.def``
and ``build/stepping_b/top/tbu.def``).

The run
-------

A clean clone of commit 538552b, with the locked limits beside it and ``build/`` a link to an
empty folder, ran these commands one after the other from a script, unattended, from 14:35:52
(UTC, all times below)::

   signoff lock
   make -j4 release SIGNOFF_SLOTS=2 SIGNOFF_JOBS=7
   make handoff

Nothing else was run in the clone. CI ran beside it once, in another clone of a later commit
(d91b8af, a document only), from 14:40 to 15:02.

The layouts were built in order: the base slice (GDS at 14:37), the stepping-B slice by its
metal-only ECO (14:38), the base top (14:44) and the stepping-B top by its metal-only ECO
(14:45). Times of the runs and of the measurement lane, from the script's log and the sign-off
slots' lines:

========================================================== ======== ======== =====================
step                                                       start    end      result
========================================================== ======== ======== =====================
recording run ``tbu_slice`` (whole)                        14:37:39 15:03:21 PASS, 28 passed
recording run ``tbu_slice_b`` (whole)                      14:38:26 15:00:22 PASS, 29 passed
recording run ``tbu_b`` (the recorded figures' checks)     15:00:22 15:11:01 10 passed
recording run ``tbu`` (the recorded figures' checks)       15:11:01 15:21:01 9 passed
release run ``tbu_slice``                                  15:03:21 15:21:55 PASS, 29 passed
release run ``tbu_slice_b``                                15:21:01 15:42:55 PASS, 30 passed
release run ``tbu``                                        15:21:55 16:23:36 PASS, 30 passed
release run ``tbu_b``                                      16:23:36 17:31:15 PASS, 31 passed
lane: ``equiv-slice-final``                                14:37:39 14:37:51 EQUIVALENT
lane: ``bench-netlist-b``                                  14:38:26 14:46:51 BENCH_NETLIST PASS
lane: ``measure-layout`` (Vt, scan, scan-top, xprop)       14:46:51 14:52:54 all PASS
lane: ``measure-b-layout``                                 14:52:54 14:58:19 all PASS
lane: ``measure-runs`` (idle power, flat timing)           16:23:36 16:58:49 both PASS
lane: ``measure-b-runs``                                   17:31:15 18:05:39 both PASS
``make handoff``                                           18:05:39 18:08:08 48 files
========================================================== ======== ======== =====================

Two top runs never went side by side (lock ``build/signoff.top``), and no sign-off run was
started by hand. ``make release`` ended at 18:05:39 with no error, 3 h 30 min after it started
(release 1.3's cycle: 4 h 01 min). The release runs of the tops took 62 and 68 minutes, most of
it in DRC.

``make handoff`` wrote the 48 hand-off views of both revisions (``MANIFEST.txt`` names commit
538552b). Each top's abstract was compared with the pin table after it was written: 1,449 signal
pins compared, 0 differ, in both revisions. The manifest names run merge-grant as the layout run
of both tops.

SHA-256 of the final DEFs, for later comparison::

   5102d6efce816ba571fca639b070839cd2608eb1fc291152f8e7dad9d8dd259b  build/tbu_slice/final/tbu_slice.def
   1488f48009a581a4f104ed367f09fea643732dc70263002a103a9ce0ca14490d  build/stepping_b/slice/tbu_slice.def
   eb357261b8a8d273da10394af8bf084918f952efadac728bc588d8cf86cb8244  build/tbu/final/tbu.def
   e648f3d6d7d07013dd13c3a2bbf29a4247fd00ba2fddfce592ee5cee7a2a2e86  build/stepping_b/top/tbu.def

The slices' inputs are release 1.3's (``git diff 304dbde 538552b`` changes no file of
``rtl/slice``, ``rtl/common``, the slice's constraints or its flow), and so are their sign-off
figures, power under the workload among them (37.69 mW against 37.68 mW).

Pictures
--------

Drawn with ``scripts/layout_picture.tcl`` (the Makefile's picture targets) from this run's final
DEFs (``build/tbu/final/tbu.def``, ``build/stepping_b/top/tbu.def``); the slices did not change,
so release 1.2's slice pictures stand for them.

* ``pictures/tbu_merge_grant_routed.png``: the routed base top.
* ``pictures/tbu_merge_grant_slice_gates.png``: the base top with the eight branch gates, their
  enable registers and the branch buffers highlighted (``make picture-slice-gates``).
* ``pictures/tbu_merge_grant_spares.png``: the base top's spare cells highlighted.
* ``pictures/tbu_b_merge_grant_routed.png`` and ``pictures/tbu_b_merge_grant_rev_ties.png``: the
  routed stepping-B top, and its revision field's 32 tie cells highlighted.

.. image:: pictures/tbu_merge_grant_routed.png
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
tbu_slice    PASS, 28 passed PASS, 29 passed +31.6 ps +11.2 ps 0.55% ``VDD`` 37.69 mW  26.3 ps
tbu_slice_b  PASS, 29 passed PASS, 30 passed +31.3 ps +11.2 ps 0.55% ``VDD`` 37.66 mW  26.3 ps
tbu          9 passed        PASS, 30 passed +32.2 ps +11.6 ps 0.66% ``VSS`` 312.44 mW 27.5 ps
tbu_b        10 passed       PASS, 31 passed +32.2 ps +11.6 ps 0.66% ``VSS`` 312.16 mW 27.5 ps
============ =============== =============== ======== ======== ============= ========= =========

Slack is at SS for setup and at FF for hold, the worse of both modes; drop at TT with the
workload's activity, the worse rail; power at TT (SRAM part estimated). Not applicable in the
release runs: ``antenna`` (the kit has no antenna rules), ``rebuilt`` and ``faults`` (none
listed), ``frozen`` in the base levels and ``levels`` in the slices; ``record`` is N/A in a
recording run. The clone's ``runs/signoff.csv`` after the recording runs is the one committed
with this record.

The stepping-B slice's ``frozen`` check against the base slice's final DEF: base layers, pins,
pin order, outline and clock tree 0 changes; ``eco_cells`` 0 (at most 300). The stepping-B top's:
the same five items 0 changes; 0 cells added, removed, resized or moved, 26 nets rerouted;
``eco_cells`` 0 (at most 0).

The tops' worst setup path is an AXI ready input, ``m_axi_arready`` into
``u_rd_merge.araddr[6]``, +32.2 ps at SS (release 1.3: the same kind of path, +35.9 ps). The
worst hold path is an AXI read-data input, ``m_axi_rdata[132]`` into ``u_rd_merge.r_beat[132]``,
+11.6 ps at FF (release 1.3: +5.3 ps). The new ``served`` registers and the grant paths from the
slices' valid pins are not among the worst paths. The clock tree: slew 27.5 ps at TT (release
1.3: 31.1 ps), mean arrival at the top's port registers 644.8 ps at SS (658.9 ps), port skew
15.4 ps at SS.

Synthesis counts: the base top 25,417 cells (release 1.3: 25,329), the stepping-B top 26,331
(26,831); the unit 268,912 and 267,186.

Sign-off mutants
~~~~~~~~~~~~~~~~

The top's draw catches 28 of 30 mutants (1 more proved equivalent) and 17 of 20 control mutants,
as in release 1.3, with the same survivors, all in the slice's logic as the unit bench drives it
(22, 27, control 91, 95 and 103; ``runs/release-1.3.rst``, Sign-off mutants). Three mutants of
the draw fall in ``rtl/top/merge_chain.sv`` and are caught by ``axi_delay``. The slices' draws
catch 28 of 30 and 20 of 20.

Power
-----

Standard-cell power of the unit at TT (``make measure-idle``, SRAMs left out):

====================================== ============= ============= ============= =============
figure                                 release 1.2   release 1.3   merge-grant   B, merge-grant
====================================== ============= ============= ============= =============
full load (first bin pass)             147.483 mW    147.693 mW    148.464 mW    148.529 mW
idle (every gate closed)               14.572 mW     2.379 mW      2.433 mW      2.432 mW
idle / full load                       9.88%         1.61%         1.64%         1.64%
clock gates closed in the idle window  73 of 73      80 of 80      81 of 81      81 of 81
====================================== ============= ============= ============= =============

Full load is 0.52% over release 1.3's and 0.66% over release 1.2's (stepping B: 148.529 against
147.548 mW, +0.66%); the top's part is 15.888 mW and the slices' 132.576 mW. Where the rise comes
from has not been looked into. Of the 2.433 mW idle, 1.152 mW is the top's clock trunk and trees,
0.702 mW the top registers on the ungated ``clk`` and 0.574 mW leakage
(``build/measure/idle/idle.rpt``). The clock trunk gives a gate a copy in each column that holds
its registers: the top has 25 gates with their copies (the eight branch gates among them), one
more than in release 1.3, and the slices 56, so 81 gates against 80.

Power at TT under the workload from sign-off (``power_mw``): the top with its eight slices
312.44 mW (release 1.3: 311.93 mW), stepping B 312.16 mW (311.71 mW); each slice 37.69 mW
(37.68 mW), stepping B 37.66 mW (37.66 mW).

Measurements
------------

=========================================================================== ==================== ====================
measurement                                                                 base                 stepping B
=========================================================================== ==================== ====================
SLVT share, slice / top / unit (``measure-vt``)                             7.62 / 12.49 / 8.20% 7.62 / 12.49 / 8.20%
scan chains, slice / unit, longest (``measure-scan``, ``measure-scan-top``) 422 / 460            422 / 460
outputs known after reset (``measure-xprop``)                               all 11               all 11
idle / full load (``measure-idle``)                                         1.64%                1.64%
flat timing, registers: setup SS / hold FF                                  +31.6 / +11.2 ps     +31.3 / +11.2 ps
flat timing, port paths: setup SS / hold FF                                 +20.4 / +11.9 ps     +20.4 / +11.9 ps
routed base slice against the RTL (``equiv-slice-final``)                   EQUIVALENT           --
discard bench on the B slice netlist (``bench-netlist-b``)                  --                   PASS
=========================================================================== ==================== ====================

The flat check's worst port path for setup is ``u_rd_merge.arvalid`` to ``m_axi_arvalid``
(+20.4 ps; release 1.3: +34.9 ps on the port paths), for hold ``m_axi_rdata[132]`` into
``u_rd_merge.r_beat[132]`` (+11.9 ps; release 1.3: +4.6 ps).

Excerpts of the release runs' reports
-------------------------------------

Item texts of ``build/signoff/NAME/report.json``::

   tbu_slice     slack/setup/func/SS: 0.031588 ns (at least 0), u_bc_fifo.entry[0][155]$_DFFE_PP_/QN to u_walker.value[2][19]$_DFFE_PP_/D
   tbu_slice     slack/hold/func/FF: 0.011155 ns (at least 0), u_wq.tail_addr[2][9]$_DFFE_PP_/QN to u_wq.tail_addr[2][5]$_DFFE_PP_/SI
   tbu_slice     ir/drop/VDD: 0.54714 % (at most 2), 3.83 mV at clkbuf_leaf_7__07297_ (105.57, 122.85)
   tbu_slice     ir/drop/VSS: 0.52357 % (at most 2), 3.67 mV at clkbuf_leaf_7__07297_ (105.57, 122.58)
   tbu_slice     rtl/registers: 6581 of 6736 registers' next states proved equal to the RTL
   tbu_slice     drc/deck: ran 258 rules; markers in /var/cache/killifish-bin/build-rel14/signoff/tbu_slice/drc/violations.txt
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
   tbu_slice_b   drc/deck: ran 258 rules; markers in /var/cache/killifish-bin/build-rel14/signoff/tbu_slice_b/drc/violations.txt
   tbu_slice_b   lvs/shorts: 0 shorts
   tbu_slice_b   clocks/slew/func/TT: 26.315 ps (at most 60), u_walker.queue[3][58]$_DFFE_PP_/CLK; 0 of 6740 pins over
   tbu           slack/setup/func/SS: 0.032208 ns (at least 0), m_axi_arready to u_rd_merge.araddr[6]$_DFFE_PP_/D
   tbu           slack/hold/func/FF: 0.011576 ns (at least 0), m_axi_rdata[132] to u_rd_merge.r_beat[132]$_DFF_P_/D
   tbu           ir/drop/VDD: 0.61229 % (at most 1), 4.29 mV at g_slice[2].u_slice (423.198, 250.06)
   tbu           ir/drop/VSS: 0.65557 % (at most 1), 4.59 mV at g_slice[1].u_slice (253.998, 249.676)
   tbu           rtl/registers: 6899 of 7121 registers' next states proved equal to the RTL
   tbu           levels/tbu_slice: build/signoff/tbu_slice/report.json says PASS
   tbu           drc/deck: ran 258 rules; markers in /var/cache/killifish-bin/build-rel14/signoff/tbu/drc/violations.txt
   tbu           lvs/shorts: 0 shorts
   tbu           clocks/slew/func/TT: 27.536 ps (at most 60), u_rp_merge.main_data[1][24]$_DFFE_PP_/CLK; 0 of 7152 pins over
   tbu_b         slack/setup/func/SS: 0.032209 ns (at least 0), m_axi_arready to u_rd_merge.araddr[6]$_DFFE_PP_/D
   tbu_b         slack/hold/func/FF: 0.011576 ns (at least 0), m_axi_rdata[132] to u_rd_merge.r_beat[132]$_DFF_P_/D
   tbu_b         ir/drop/VDD: 0.61186 % (at most 1), 4.28 mV at g_slice[2].u_slice (423.198, 250.06)
   tbu_b         ir/drop/VSS: 0.65514 % (at most 1), 4.59 mV at g_slice[1].u_slice (253.998, 249.676)
   tbu_b         rtl/registers: 6897 of 7121 registers' next states proved equal to the RTL
   tbu_b         levels/tbu_slice: build/signoff/tbu_slice_b/report.json says PASS
   tbu_b         frozen/base_layers: 0 changes
   tbu_b         frozen/clock_tree: 0 changes
   tbu_b         frozen/pins: 0 changes
   tbu_b         goals/eco_cells: 0 (at most 0)
   tbu_b         drc/deck: ran 258 rules; markers in /var/cache/killifish-bin/build-rel14/signoff/tbu_b/drc/violations.txt
   tbu_b         lvs/shorts: 0 shorts
   tbu_b         clocks/slew/func/TT: 27.536 ps (at most 60), u_rp_merge.main_data[1][24]$_DFFE_PP_/CLK; 0 of 7152 pins over

Open
----

* The top's setup at SS is +32.2 ps against release 1.3's +35.9 ps: the final repair's three
  rounds ended short of its 35 ps target. The flat check's port paths read +20.4 ps of setup
  against +34.9 ps. Both pass; a fourth round was not tried.
* The unit's full-load standard-cell power rose 0.52% over release 1.3's (0.66% over release
  1.2's, within the 1% bound); the cause has not been looked into.
* The flat check reads the worst setup port path, ``u_rd_merge.arvalid`` to ``m_axi_arvalid``,
  at +20.4 ps, where the top's sign-off run reads the same output at +88.2 ps; in release 1.3
  the two readings were about 1 ps apart. The cause has not been looked into.
* Two mutants of the top's draw survive, as in release 1.3 (Sign-off mutants).
* Most terms of the branch gates' enable are not seen by the bench (``doc/verification.rst``,
  Slice branch gate check), and the AXI term is shared by all slices.
* The stepping-B top's synthesis count (26,331 cells against the base top's 25,417) has no
  known cause.
