Spare cells in the base slice
=============================

The base slice rebuilt with spare cells (run spares-slice), in a working checkout, with
sign-off command 1.6d. The spares are the specification's (Tile binning unit: specification,
section Spare cells); the top has none yet. The RTL, the synthesis netlist, the outline and
every target are release 1.1's.

Before the change, ``make layout-slice`` on the release-1.1 sources (commit 5ff4c50) rebuilt
the slice with a final DEF byte-identical to release 1.1's, in 1 min 50 s on the slice's 4
threads.

How the spares were placed
--------------------------

``make layout-slice`` (synthesis to the final DEF, GDS and views) runs the hook
``flow/common/place_gp_skip_io_post.tcl`` after the first global placement: the spare cells
(``flow/common/spare_cells.tcl`` with the slice's ``flow/tbu_slice/spare_grid.tcl`` and
``flow/tbu_slice/spare_dense.tcl``), then scan stitching. Its report is
``build/tbu_slice/reports/asap7/tbu_slice/base/3_1_spare_cells.rpt`` (every group, its place
and its clock net, and the summary); the log is ``3_1_place_gp_skip_io.log``.

The dense groups and reserved flops go beside registers, and the first global placement does
not tell where a register ends up, since the second starts again from the centre with the pins
placed. Three ways of finding the registers were tried, each judged on the placed slice by the
distance of each reserved flop from its partner register and by the clock of the nearest
register to each grid flop:

======================================== ======================= ============================
registers taken from                     reserved flop from      grid flops whose nearest
                                         partner (placed)        register shares their clock
======================================== ======================= ============================
the first global placement               0.8 to 13.8 um          23 of 67
one trial placement without spares       7.3 to 10.8 um          39 of 67
three rounds of trial placement          0.8 to 4.6 um           55 of 67
======================================== ======================= ============================

In the third way each round after the first has the previous round's spares in place. The
three were measured with dense groups of eight cells fewer (one OA331 more in each walker group,
and one OA331, OA22 and OR2 more in each zstate group, came after them, for the margin on
those functions); the slice as built, with three rounds, is described below.

Release 1.1's slice shows why: its registers lay a median of 24 um (a tenth over 67 um) from
their places after the first global placement, and 0.3 um from them on the routed layout. A
trial of the flow's next steps (``flow/common/spare_trial.tcl``: scan stitching, the flow's own
pin placement and second global placement, on a copy) reproduced release 1.1's second
placement exactly, but with the spares in place the real placement then lay a median of 6.1 um
from the trial; with the spares of a first round in the trial, 2.3 um; after the third round,
2.0 um. The flow keeps three rounds (``SPARE_TRIAL = 3``); each takes about 10 s, and the
whole placement stage 47 s. A rebuild in another work folder gave the same placement and
connections at every instance and net of the routed slice.

What the slice holds
--------------------

============================== ===============================================================
figure                         value
============================== ===============================================================
grid                           11 x 8 tiles of 14.5 x 15.3 um, 67 groups; 21 tiles under the
                               macros, their halos or the 5 um pin band
dense groups                   7: port 1, fifo 2, walker 2, zstate 2
reserved flops                 12: ``clk`` 1, FIFO gate 4, walker gate 5, tile gate 2
spare cells                    1,201: 1,038 gates, 85 scan flops, 78 tie cells
mix                            162 INV, 141 NAND2, 141 NOR2, 85 AO32, 81 BUF, 75 AO21, 73 OA22,
                               73 OR2, 67 AND2, 67 AOI21, 67 OAI21, 6 OA331
spare flops by clock net       FIFO gate 15, walker gate 15, tile gate 15, replay gate 13,
                               visibility gate 12, write-queue gate 7, ``clk`` 8
area                           128.0 um2: 2.27% of the routed slice's 5,635.2 um2 of standard
                               cells, 0.66% of the core; 2.97% of its 40,407 placed cells
============================== ===============================================================

``make picture-spares-slice`` draws the routed slice with the spares highlighted and the
signal routing left out (``build/pictures/tbu_slice_spares.png``): the grid's rows of groups,
and the dense groups and reserved flops in the south-west, where the FIFO, the walker and
zstate's capture stage lie.

On the routed slice every reserved flop lies 0.4 to 3.2 um from its partner and on its
partner's clock (traced through the tree), each dense group 1.2 to 3.3 um from the nearest
register of its area, and 53 of the 67 grid flops share the clock of their nearest register.
Within 5 um of each area's registers lie these spares of the functions that the stepping-B
change needs there (needed in brackets): port 10 buffers (4); fifo 19 INV (5), 12 AO32 (4),
6 AO21 (3), 12 buffers (1); walker 18 INV (5), 14 AO32 (5); zstate 7 INV (3), 3 OR2 (1),
3 OA22 (1), 3 OA331 (1).

All 1,201 spares are on the routed slice, fixed; the 1,116 gates and tie cells and the 78 tie
nets keep ``dont_touch`` through repair, tree and routing (the repair reports 77 tie outputs
that it leaves alone for that reason, RSZ-9918), and the 85 flops are free. The tree builder
took all 85 as sinks (6,744 sinks on ``clk``), on 65 leaf nets.

Timing and layout
-----------------

================ ========= ================ ======= ======== ========================================
stage            setup SS  hold FF          cells   area     source
================ ========= ================ ======= ======== ========================================
placed           +15.5 ps  -5.4 ps          35,018  5,118.9  ``make report-place-slice``
                           (before repair)
clock tree       +21.2 ps  +10.0 ps         38,995  5,496.0  flow report of ``4_cts``
routed           +27.4 ps  +11.2 ps         40,407  5,635.2  ``make report-route-slice``
sign-off         +31.6 ps  +11.2 ps         40,407  5,635.2  ``build/signoff/tbu_slice`` (whole run)
================ ========= ================ ======= ======== ========================================

Release 1.1's slice, for comparison: placed +25.6 ps, routed +33.0 ps, sign-off +42.2 ps and
+10.6 ps, 38,897 cells, 5,504.5 um2. The routed slice has no router violation, and global
routing left no edge short of tracks.

Setup lost 10.6 ps at sign-off. The worst paths are now those from ``u_bc_fifo.entry[0]`` into
``u_walker.value`` (+31.6 ps to +40.6 ps over the five worst), which were +42.5 ps in release
1.1; the dense groups and reserved flops sit among those registers. Their data path is as
long as before (783 against 788 ps), and the loss is on the clock: the tree has one level more
(path depth 7 to 8 against 6 to 7, 396 clock buffers against 342), because the root gate's net
now reaches the unit gates through a leaf buffer, and its latency at SS rose from 284 to
309 ps (sign-off ``clocks``), with skew 15.3 ps against 24.6. The launching FIFO leaf comes
54 ps after the capturing walker leaf on the worst path. Hold is +11.2 ps against +10.6 ps.

SLVT cells are 7.62% of the slice's logic cells against 5.09% (3,077 of 40,407; limit 28%),
from the repair of those paths. Utilization is 52.5% (sign-off ``placement``) against 51.9%.

The reserves of the base slice for the stepping-B change (``make reserves-b``, with this run's
SS parasitics) all hold: bypass loop +43.1 ps on the written state word (release 1.1: +51.5
ps; at least 40), density at most 62.4% within 10 um of the depth-test registers (57.7%;
below 65%), 76 free sinks on the leaves beside them, and chains of at most 422 flops.
Without the sign-off parasitics, on the flow's estimates, the bypass loop read 38.3 ps.

Scan chains: 6,740 flops in 16 chains, 15 of 422 and one of 410; ``make measure-scan``
shifted a pattern through all 16 (``MEASURE scan 422 500 PASS``).

Checks
------

``make check-floorplan`` passes on ``3_place`` and ``4_cts`` with the spare lines of
``scripts/check_floorplan.tcl`` (Verification, section Spare cells), and both faulty inputs
under ``tests/cases`` fail it. ``make ci-flow`` passes: its first run failed the scan lines on
CI's own placed slice (49 flops on no chain), because timing-driven placement's repair had put
a clock inverter (``CKINVDCx16``) on a chain, which the chain tracer did not follow; the tracers
of the check and of ``scripts/scan_trace.tcl`` now follow clock inverters too.

The partial sign-off run
``signoff run signoff/tbu_slice.toml --only structure,equiv,rtl,timing,placement,routing,goals,macros,grid,antenna -j 4 --out build/signoff/tbu_slice.spares``
passed all 16 checks (antenna not applicable). ``equiv`` and ``rtl`` pass with the spare flops
in place: in the functional mode their D is tied and their QN reaches only the next flop's scan
input, and ``rtl`` rests 155 of 21,112 compare points on random cycles, as in release 1.1 (the
``u_replay_reader.pending`` registers among them).

The whole run ``signoff run signoff/tbu_slice.toml -j 6 --out build/signoff/tbu_slice`` (32
minutes) passed 28 checks and failed one, ``record``::

   FAIL  record       15 of 16 items passed, 0 s
           fail cell_area_um2: 5635.2, recorded as 5504.5 (within 110)
   SIGNOFF FAIL tbu_slice (not signed off): 28 passed; failed: record; not applicable: frozen,
   antenna, rebuilt, levels, faults

The spares add 128 um2 of cells, 2.4% over the recorded figure, against the 2% that ``record``
allows; every other recorded figure is within it. ``runs/signoff.csv`` holds release 1.1's
figures and was not recorded again by this run. Its figures against release 1.1's:

=============================== =================== ===================
figure (sign-off)               spares-slice        release 1.1
=============================== =================== ===================
setup slack at SS, hold at FF   +31.6 ps, +11.2 ps  +42.2 ps, +10.6 ps
placed cells, cell area         40,407, 5,635.2 um2 38,897, 5,504.5 um2
utilization                     52.54%              51.87%
die area                        20,109 um2          20,109 um2
clock latency SS, skew, slew TT 309 ps, 15.3 ps,    284 ps, 24.6 ps,
                                26.3 ps             26.8 ps
power at TT, static drop        37.86 mW, 0.55%     37.72 mW, 0.57%
router violations, DRC, LVS     0, pass, pass       0, pass, pass
DRC markers not judged          17,435              17,333
coverage, mutants               99.2% / 98.4%,      the same
                                28 of 30, 20 of 20
=============================== =================== ===================

``make equiv-slice-final`` proved the routed slice's final netlist equal to the RTL
(EQUIVALENT), and CI's ``make ci-equivalence`` the first placed one.

Open
----

* ``record`` fails until the slice's figures are recorded again (``--record``), which a
  release run does.
* Setup at SS is +31.6 ps against release 1.1's +42.2 ps, from the deeper clock tree above.
* Grid tiles are chosen by their free rows, not by the logic in them: a few groups (east of
  x = 150 um, and between the state banks) lie where placement put little logic.
* ``check-floorplan`` does not run on the routed database (its routing-layer lines read wire
  shapes that the routed database does not give); the spare lines were checked on ``4_cts``.
