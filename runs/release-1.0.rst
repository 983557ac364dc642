Release 1.0
===========

Every level of both revisions rebuilt from a clean checkout, signed off, recorded and released.

The run
-------

A clean clone at commit cbb0c7b, with ``build/`` a link to an empty folder, ran::

   make -j4 signoff SIGNOFF_RECORD=1 SIGNOFF_SERIAL=1

It built the four layouts in order (base slice, stepping-B slice by ECO, top, stepping-B top)
in about five minutes, each stage on its level's pinned threads, and then ran the four whole
sign-off runs one at a time with ``--record``, and the project's measurements
(``make -j2 measure measure-b``). Beside it, from the same checkout, each level's release run
(``signoff run signoff/NAME.toml --release --out build/signoff/NAME.release``) started once that
level's record was written, the hand-off views were written (``make handoff``), and the top's
chains were traced (``scripts/scan_trace.tcl`` on the hand-off netlist).

The layouts are those of the earlier runs: the slices' sign-off figures equal the rows of
``runs/signoff.csv`` to the last digit, the top's placed slack (+38.29 ps), its sign-off slack
(+18.0 ps setup, +12.1 ps hold) and its routed picture (``runs/pictures/tbu_routed.png``, the
same bytes) equal those of run fifth-layouts. So the figures below are those of runs
second-layouts (base slice), stepping-b-eco (stepping-B slice) and fifth-layouts (top).

Sign-off
--------

Whole sign-off runs with ``--record`` (``build/signoff/NAME``), then release runs
(``build/signoff/NAME.release``), each in the clean checkout. Slack is at SS for setup and at
FF for hold; drop at TT with the workload's activity; power at TT (SRAM part estimated).

============ ============= ======== ======== ======= ========= ========= ======================
level        record run    setup    hold     drop    power     clock     release run
                                                               slew, TT
============ ============= ======== ======== ======= ========= ========= ======================
tbu_slice    PASS, 28      +42.2 ps +10.6 ps 0.57%   37.72 mW  26.8 ps   PASS, 29 passed
             passed
tbu_slice_b  PASS, 29      +42.2 ps +10.6 ps 0.58%   37.70 mW  26.8 ps   PASS, 30 passed
             passed
tbu          PASS, 29      +18.0 ps +12.1 ps 0.66%   312.23 mW 27.3 ps   PASS, 30 passed
             passed
tbu_b        PASS, 29      +18.0 ps +12.1 ps 0.66%   312.00 mW 27.3 ps   PASS, 30 passed
             passed
============ ============= ======== ======== ======= ========= ========= ======================

The record runs leave ``record`` out (they write it) and the release runs judge it; checks with
nothing to judge are N/A: ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no view is
listed), ``faults`` (none listed), ``frozen`` for ``tbu_slice``, ``tbu`` and ``tbu_b``, and
``levels`` for the slices. ``runs/signoff.csv`` changed only in the rows of ``tbu`` (the
fifth-layouts top replaces the fourth) and gained those of ``tbu_b``; the slices' rows were
written again unchanged.

Excerpts of the reports (``report.json``, item texts)::

   tbu_slice  setup/func/SS  0.042248 ns (at least 0), slice_column[0]$_DFF_P_/QN to u_wq.wr_addr[15]$_DFFE_PP_/D
   tbu_slice  hold/func/FF   0.010624 ns (at least 0), u_walker.remaining[3]$_DFFE_PP_/QN to u_walker.remaining[1]$_DFFE_PP_/SI
   tbu_slice_b hold/func/FF  0.010612 ns (at least 0), u_walker.remaining[3]$_DFFE_PP_/QN to u_walker.remaining[1]$_DFFE_PP_/SI
   tbu        setup/func/SS  0.017963 ns (at least 0), m_axi_rdata[154] to u_rd_merge.r_beat[154]$_DFF_P_/D
   tbu        hold/func/FF   0.012082 ns (at least 0), u_setup.stage1_y[0][10]$_DFF_P_/QN to u_setup.stage1_y[0][11]$_DFF_P_/SI
   tbu        drop/VSS       0.65614 % (at most 1), 4.59 mV at g_slice[1].u_slice (253.998, 249.676)
   tbu        drop/VDD       0.61286 % (at most 1), 4.29 mV at g_slice[2].u_slice (423.198, 250.06)
   tbu        slew/func/SS   0 pins over; worst rebuffer2509/A 0.2482 ns (at most 0.32)
   tbu        capacitance/func/FF  0 pins over; worst _33078_/Y 4.993 fF (at most 23.04)
   tbu_b      setup/func/SS  0.017963 ns (at least 0), m_axi_rdata[154] to u_rd_merge.r_beat[154]$_DFF_P_/D
   tbu_b      drop/VSS       0.65586 % (at most 1), 4.59 mV at g_slice[1].u_slice (253.998, 249.676)

   SIGNOFF PASS tbu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tbu_slice_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tbu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tbu_b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tbu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (release)
   SIGNOFF PASS tbu_slice_b: 30 passed; not applicable: antenna, rebuilt, levels, faults            (release)
   SIGNOFF PASS tbu: 30 passed; not applicable: frozen, antenna, rebuilt, faults                    (release)
   SIGNOFF PASS tbu_b: 30 passed; not applicable: frozen, antenna, rebuilt, faults                  (release)

A whole top run took 62 minutes, an hour of it in ``drc``; a slice run 18 to 23 minutes.

The stepping-B top has no ``[frozen]`` table. Tried again in this run with the base top's DEF
as its start (``keep = ["netlist", "placement", "pins", "pin_order", "outline",
"clock_tree"]``, ``--only frozen``), the check stopped with::

   ERROR frozen       0 of 1 items passed, 9 s
           error run: frozen.start is the final layout itself

since the stepping-B top's DEF is the base top's, byte for byte. ``make check-top-b-frozen``
now stands in and runs within ``make final-top-b``: it passed on this build, and failed on a copy
of the DEF with its die edge moved by 1 nm (``FAIL frozen top: ... differs from
build/tbu/final/tbu.def``).

Measurements
------------

``make -j2 measure measure-b`` at the end of the run, on the layouts and whole sign-off runs
above. Every measurement passed::

   base        MEASURE vt 11.98% 28% PASS          slice 5.09%, top 11.98%, unit 5.90% SLVT
   base        MEASURE scan 416 500 PASS           16 chains shifted through the slice netlist
   base        MEASURE xprop 0 0 PASS              11 control outputs known after the resets
   base        MEASURE idle_ratio 9.65 15 PASS     14.034 mW idle against 145.403 mW
   base        MEASURE flat 10.623779 0 PASS       func setup SS +33.6 ps, hold FF +10.6 ps;
                                                   shift hold FF +10.6 ps; 430 of 365,979 drivers bare
   stepping B  MEASURE vt 11.98% 28% PASS          slice 5.09%, top 11.98%, unit 5.89% SLVT
   stepping B  MEASURE scan 423 500 PASS           16 chains, 6,667 flops, none off a chain
   stepping B  MEASURE xprop 0 0 PASS
   stepping B  MEASURE idle_ratio 9.65 15 PASS     14.047 mW idle against 145.612 mW
   stepping B  MEASURE flat 10.613006 0 PASS       func setup SS +33.6 ps, hold FF +10.6 ps

Idle power at TT, in mW, of the base (``build/measure/idle/idle.rpt``); stepping B differs by
at most 0.03 mW a level:

==================== ========= ====== ====== =========== ========== =======
level                full load idle   ratio  clock tree  registers  leakage
==================== ========= ====== ====== =========== ========== =======
top                  14.784    1.924  13.01% 1.118       0.677      0.122
slices summed        130.619   12.110 9.27%  4.391       7.405      0.315
unit                 145.403   14.034 9.65%  5.509       8.082      0.437
==================== ========= ====== ====== =========== ========== =======

Of these, 3.229 mW at full load and 0.004 mW idle are cells on SRAM pin nets (estimates), and
the SRAMs themselves (98.051 mW at full load, 4.125 mW idle) are left out of the ratio. Flat
setup reads +33.6 ps here against +28.0 ps on the fourth layouts, since the top is the fifth.

Hand-off views
--------------

``make handoff`` in the same checkout at commit c082c48 (which only names the runs in
``flow/handoff.mk`` and reads the base top with the stepping-B slice abstract that it was routed
against) wrote the 48 files of both revisions; ``build/handoff/MANIFEST.txt`` names that commit
with no uncommitted change. Each SPEF came from the sign-off run of its level and revision,
whose report names the same DEF. The views' ``clk`` insertion at zero input slew, early to late,
and minimum period (the same in both revisions, to the 0.01 ps, but the slice's TT period,
644.21 ps in the base and 644.17 ps in stepping B):

========== ======================= ======================= =======================
level      SS                      TT                      FF
========== ======================= ======================= =======================
tbu        574 to 631 ps, 875.4    447 to 495 ps, 627.5    368 to 420 ps, 500.1
tbu_slice  236 to 276 ps, 897.9    167 to 197 ps, 644.2    124 to 153 ps, 556.8
========== ======================= ======================= =======================

The top's chains, traced with ``scripts/scan_trace.tcl`` (``CHAIN_COUNT=144``) on the hand-off
netlist ``build/handoff/base/tbu/tbu.v``: chains 128 to 141 hold 452 flops each, 142 holds 446
and 143 holds 254, all 7,028 flops are on a chain, and chains 0 to 127 end at a slice pin.

``make pictures`` drew ``runs/pictures/tbu_slice_routed.png``, ``tbu_slice_b_routed.png``
(the stepping-B slice) and ``tbu_routed.png`` from these layouts; the top's is byte for byte
the picture committed with run fifth-layouts.
