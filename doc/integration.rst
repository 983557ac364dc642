Chip integration
================

The tile binning unit is delivered as one hard block, ``tbu``, which you place in the GPU's
floorplan. It holds eight placed instances of the hardened slice ``tbu_slice`` around a
central spine, and every signal, clock, reset and test port of the unit is a pin of ``tbu``.
The slice views are delivered too, for hierarchical timing, LVS and the SRAM substitution
described under Known limits. Port behaviour is specified in ``doc/interface.rst`` and the
function in ``doc/plan.rst``. The unit comes in two revisions, the base and stepping B, with the
same ports (``doc/interface.rst``, section Revisions); what differs for the integrator is under
Stepping B below.

The figures on this page come from these layouts and their whole sign-off runs. Run
release-1.1 (``runs/release-1.1.rst``) rebuilt all four from a clean checkout of commit 2815fb5
with ``make -j4 signoff SIGNOFF_SLOTS=2 SIGNOFF_JOBS=7 SIGNOFF_RECORD=1``, and each whole
sign-off run gave SIGNOFF PASS (sign-off command 1.6d), as did each release run in the same
checkout; its whole sign-off runs are the ones quoted below, and their figures are recorded in
``runs/signoff.csv``. The slices are those of runs
second-layouts and stepping-b-eco, as in releases 1.0 and 1.0.1 (``runs/release-1.0.rst``,
``runs/release-1.0.1.rst``): run release-1.1 built them again and gave the same sign-off figures.
The tops are new since release 1.0: the base top is built from base inputs alone, and the
stepping-B top is its own database, made by an ECO on a copy of the routed base top
(``runs/stepping-b-top-eco.rst``).

=============== ========== =================== ======================================= ============================
revision        level      layout run          record                                  sign-off run
=============== ========== =================== ======================================= ============================
base            tbu_slice  second-layouts      ``runs/second-layouts.rst``             ``build/signoff/tbu_slice``
base            tbu        sixth-layouts       ``runs/stepping-b-top-eco.rst``,        ``build/signoff/tbu``
                                               section Sixth layouts
stepping B      tbu_slice  stepping-b-eco      ``runs/stepping-b-eco.rst``             ``build/signoff/tbu_slice_b``
stepping B      tbu        stepping-b-top-eco  ``runs/stepping-b-top-eco.rst`` (ECO    ``build/signoff/tbu_b``
                                               on a copy of the routed base top)
=============== ========== =================== ======================================= ============================

The SRAMs have a typical-only timing view, derated by 10% (see Known limits), so every figure
that rests on an SRAM path or on SRAM power is an estimate and is marked so.

Outline
-------

Both levels are rectangles with a core margin of 1.08 um. Sizes are read from the final DEFs
(``build/tbu_slice/final/tbu_slice.def``, ``build/tbu/final/tbu.def``) of run release-1.1. The
stepping-B top (``build/stepping_b/top/tbu.def``, run stepping-b-top-eco) keeps the base top's
outline, pins, pin order and clock tree: its sign-off check ``frozen`` compares them with the
base top's final DEF and found 0 changes in each (run release-1.1). Its slice placements and
supply pins read the same as the base top's too, so the outline, slice placements, pins and
supply pins given below hold for both revisions.

========== ===================== ===================== ============== ==================== ====================
level      die (um)              core (um)             core (um2)     routing layers       run
========== ===================== ===================== ============== ==================== ====================
tbu        677.124 x 317.366     674.946 x 315.090     212,669        M1 to M7             sixth-layouts
tbu_slice  161.281 x 124.683     159.084 x 122.310     19,458         M1 to M6             second-layouts
========== ===================== ===================== ============== ==================== ====================

M8 and M9 are free over the whole of ``tbu`` for the chip's own grid and routing. Each abstract
closes every layer that its level uses over the whole area, and keeps the level's own shapes
only within 1 um of the edge, where the pins are.

The slices stand in two rows of four on either side of a 60 um spine, with 7.9 to 8.1 um
channels between them (run sixth-layouts). The north row is at R0 and the south row mirrored
(FS in the DEF), so that every slice's pin edge faces the spine. The slice origins and
orientations are read from the final DEF of run sixth-layouts:

========== ========================== =============
slices     origin (um)                orientation
========== ========================== =============
0 to 3     x 4.032, 173.376, 342.576, N
           511.920; y 188.683
4 to 7     the same x; y 4.000        FS
========== ========================== =============

Each slice holds four SRAM macros, 32 in the unit (run second-layouts):

========================= =================== ============
instance in the slice     macro               orientation
========================= =================== ============
``u_state_bank0.u_ram``   ``fakeram_256x64``  MY
``u_state_bank1.u_ram``   ``fakeram_256x64``  R0
``u_slot_ram.u_ram``      ``fakeram7_64x256`` R0
``u_line_ram.u_ram``      ``fakeram7_64x256`` MY
========================= =================== ============

Pins
----

Every signal pin of ``tbu`` lies on the west, east or north edge. West and east pins are on
M4 and M6 within the spine band (y 128.683 to 188.683 um), and north pins on M5 and M7 over
the central channel. Counts and spans are read from the final DEF of run sixth-layouts.

=================================== ====== ====== ======== ==================== ===============
interface                           edge   pins   layers   span (um)            run
=================================== ====== ====== ======== ==================== ===============
primitive (``prim_*``)              west   258    M4, M6   y 129.7 to 187.4     sixth-layouts
clock, resets and test (``clk``,    west   5      M4, M6   y 131.5 to 159.0     sixth-layouts
``rst_n``, ``por_n``, ``scan_en``,
``test_mode``)
scan (``scan_in``, ``scan_out``)    west   288    M4, M6   y 135.5 to 187.7     sixth-layouts
AXI4 manager (``m_axi_*``)          east   682    M4, M6   y 129.7 to 187.7     sixth-layouts
replay (``replay0_*``,              east   132    M4, M6   y 159.3 to 177.4     sixth-layouts
``replay1_*``)
APB3 with ``pclk`` and ``presetn``  north  84     M5, M7   x 334.7 to 342.5     sixth-layouts
=================================== ====== ====== ======== ==================== ===============

In all there are 551 pins on the west edge, 814 on the east and 84 on the north (run
sixth-layouts). The exact shapes are in the top's abstract, ``tbu.lef``, which ``make handoff``
writes from the final DEF.

The slice has all 1,106 of its signal pins on its south edge (in slice coordinates), 635 on
M3 and 471 on M5 (run second-layouts). Broadcast and credits lie in the west third (x 1.0 to
47.4 um), the read and write buses in the middle (x 47.4 to 132.9 um), and replay, status,
configuration and scan in the east third. Its clock pin is at x 80.652 um on M5.

Power
-----

The unit has one supply, ``VDD`` and ``VSS``. Its supply pins are the top grid's M7 straps.

========== ====== ================ ==========================================================
level      layer  run              supply pins of each net
========== ====== ================ ==========================================================
tbu        M7     sixth-layouts    125 vertical straps, 0.544 um wide, every 5.4 um, from
                                   y 1.071 to 316.179 um (the core height); one more ``VSS``
                                   strap at the east edge is split around the spine band
                                   (y 131.337 to 185.049 um open), so ``VSS`` has 127 shapes
tbu_slice  M6     second-layouts   23 horizontal straps, 0.288 um wide, every 5.4 um over the
                                   core width
========== ====== ================ ==========================================================

Grid layers:

* slice: M1 followpins and M2 rails, M5 and M6 straps at a 5.4 um pitch, the SRAMs' M4
  supply pins joined from M5 (``flow/tbu_slice/pdn.tcl``);
* top: the same M1, M2, M5 and M6 grid in the spine and channels, and M7 straps over the
  whole core that join every slice's M6 pins and the spine grid (``flow/tbu/pdn.tcl``).

Connect the chip's grid to every M7 strap along its length. The static IR-drop figures below
come from the whole sign-off runs of run release-1.1, computed with the supply applied to each
level's own supply pins along their length (the top's M7 straps, the slice's M6 straps), at TT
(0.70 V) with the activity of the bench run ``workload``. The specification's 3% per rail is
divided between the levels because their drops add.

========== ======== ============ ===================================== ================================
level      share    worst drop   worst rail                            run
========== ======== ============ ===================================== ================================
tbu        1.0%     0.66%        ``VSS`` (``VDD`` 0.61%)               sixth-layouts (``build/signoff/tbu``)
tbu_slice  2.0%     0.57%        ``VSS`` (``VDD`` 0.55%)               second-layouts (``build/signoff/tbu_slice``)
sum        3.0%     1.23%
========== ======== ============ ===================================== ================================

The worst drops are 4.59 mV on ``VSS`` and 4.29 mV on ``VDD`` of the top, both inside north-row
slices (``g_slice[1]`` and ``g_slice[2]``; run sixth-layouts), and 4.02 mV and 3.82 mV in the
slice, at a clock leaf buffer at (124.7, 122.9) um in slice coordinates, near its north edge (run
second-layouts). Release 1.0's top of run fifth-layouts gave the same drops. Stepping B's
figures are under Stepping B.

These drops are estimates, since they rest on the SRAM power that the specification assumes
(4 mW for each ``fakeram_256x64`` and 6 mW for each ``fakeram7_64x256``). On the same basis
the unit draws 312.1 mW at TT under the workload (``runs/signoff.csv``, ``power_mw`` of ``tbu``,
layout run sixth-layouts, sign-off run of run release-1.1), of which each slice draws 37.7 mW
(``power_mw`` of ``tbu_slice``, run second-layouts, the same in runs release-1.0 and
release-1.1), 301.8 mW for the eight. Release 1.0's top of run fifth-layouts drew 312.2 mW.

Idle, with every clock gate closed and only the clocks running, the unit's standard cells (the
top and all eight slices) draw 9.67% of their power under full load in both revisions:
14.046 mW against 145.225 mW at TT in the base, 14.059 mW against 145.435 mW in stepping B
(``make measure-idle`` and ``make measure-b`` in run release-1.1, on the routed netlists of the
tops of runs sixth-layouts and stepping-b-top-eco and of their slices, with the extracted
parasitics of their whole sign-off runs; reports ``build/measure/idle/idle.rpt`` and
``build/measure_b/idle/idle.rpt``). Release 1.0 gave 9.65% in both revisions. The SRAMs are left
out of that ratio, and the part of it on SRAM pin nets (3.2 mW at full load) is an estimate.

Clocks
------

========= ======================= ============ ============ ==================================
clock     pin                     function     scan shift   domain
========= ======================= ============ ============ ==================================
``clk``   west edge, M4, y 146.1  909 ps       10 ns        everything but the APB registers
``pclk``  north edge, M5, x 337.5 10 ns        10 ns        the APB slave and its registers
========= ======================= ============ ============ ==================================

The two clocks are asynchronous to each other: declare them so in your constraints. Every
crossing between them inside the unit goes through a synchronizer or a qualified capture (the
crossings listed in ``signoff/tbu.toml``), and the unit's SDC bounds those paths to one core
period (909 ps) without hold checks. Uncertainty is 27 ps for setup and 8 ps for hold.

Inside ``tbu`` a trunk along the spine carries ``clk`` to a branch for each slice's clock pin
and to the spine registers, whose leaves are delayed to match the slices' own insertion. The
insertion from the pin to the registers, as the hand-off views give it (rising edge, zero
input transition, early and late with the 5% derates), and the minimum period that each view
states, are as follows for the base top (run sixth-layouts), the stepping-B top (run
stepping-b-top-eco) and the slice:

========================== ========= ======================== ======================== ========================
level and layout run       clock     SS (0.63 V, 100 C)       TT (0.70 V, 25 C)        FF (0.77 V, 0 C)
========================== ========= ======================== ======================== ========================
tbu, sixth-layouts         ``clk``   566 to 619 ps, 881.0     438 to 487 ps, 639.9     360 to 411 ps, 522.8
tbu, sixth-layouts         ``pclk``  98 to 109 ps, 919.0      79 to 87 ps, 624.9       68 to 76 ps, 463.9
tbu, stepping-b-top-eco    ``clk``   566 to 619 ps, 880.9     438 to 487 ps, 639.9     360 to 411 ps, 522.8
tbu, stepping-b-top-eco    ``pclk``  100 to 111 ps, 919.0     81 to 90 ps, 624.9       70 to 78 ps, 464.0
tbu_slice, second-layouts  ``clk``   236 to 276 ps, 897.9     167 to 197 ps, 644.2     124 to 153 ps, 556.8
========================== ========= ======================== ======================== ========================

Each cell gives the insertion range and the minimum period in ps, read from the views that
``make handoff`` wrote in run release-1.1 (``build/handoff/base/LEVEL/LEVEL_CORNER.lib`` and
``build/handoff/b/tbu/tbu_CORNER.lib``): the ``min_clock_tree_path`` and
``max_clock_tree_path`` rise values at zero input transition, and the ``minimum_period`` of the
clock pin. The slice's figures equal those of release 1.0's views. The two tops' ``clk`` figures
agree to 0.04 ps (the minimum period at SS, 880.96 ps in the base and 880.93 ps in stepping B);
``pclk`` reaches the registers of the stepping-B top 2.2 to 2.5 ps later. The minimum periods are
estimates, because they include the SRAM paths; that of ``pclk`` comes from its APB paths, whose
clock is 10 ns. Release 1.0's top of run fifth-layouts gave ``clk`` 574 to 631 ps and 875.4 ps at
SS.

The port budgets below count from the mean arrival of each clock at the unit's registers. In the
whole sign-off runs of the tops in run release-1.1 (``build/signoff/tbu``, layout run
sixth-layouts, and ``build/signoff/tbu_b``, layout run stepping-b-top-eco; figures
``clock_arrival_*_func_*``) that arrival is:

========= ============ ========= ========= =========
clock     revision     SS        TT        FF
========= ============ ========= ========= =========
``clk``   both         605.5 ps  474.4 ps  398.7 ps
``pclk``  base         112.8 ps  88.6 ps   75.9 ps
``pclk``  stepping B   115.3 ps  90.9 ps   78.1 ps
========= ============ ========= ========= =========

The two tops' ``clk`` arrivals agree to 0.01 ps. Release 1.0's top of run fifth-layouts gave
613.1, 483.1 and 407.8 ps for ``clk`` and 116.0, 90.6 and 77.0 ps for ``pclk``. These are a mean
over the registers, as the sign-off command computes it for port timing, and a different measure
from the views' insertion ranges above, so the two tables are not compared. The sign-off runs of
run release-1.1 also report a clock-pin slew at TT of 26.6 ps at the top in both revisions (runs
sixth-layouts and stepping-b-top-eco) and 26.8 ps in the slice (run second-layouts), and a clock
skew of 26.8 ps at the top and 24.6 ps in the slice. Release 1.0's top gave 27.3 ps of slew and
29.4 ps of skew.

Balance your clock tree to the ``clk`` pin of ``tbu`` with the insertion delays of the hand-off
views delivered with the block (the first table above). The slices' clocks are inside the
block and need nothing from you.

Resets
------

============ ======== ================================================= ==================
reset        domain   use                                               minimum low time
============ ======== ================================================= ==================
``por_n``    ``clk``  power-on reset of the core; clears the AXI port   3 ``clk`` cycles
                      at once
``rst_n``    ``clk``  core reset in operation; drains the AXI port      3 ``clk`` cycles
                      first
``presetn``  ``pclk`` APB reset                                         3 ``pclk`` periods
============ ======== ================================================= ==================

All three are asynchronous, active low, and enter their domains through two-stage
synchronizers placed beside their pins. Drive them from any source; the clock of the domain
must run while a reset is low.

At power-on, hold ``por_n`` and ``presetn`` low together, with both clocks running, while the
L2 is also in reset. Never use ``rst_n`` alone at power-on: the outstanding-transfer counts
are then random and its AXI drain may never end.

After any core reset the unit runs a 64-cycle internal reset (58 ns at 1.1 GHz), which reaches
the top's registers one cycle after it starts and every slice two cycles after, and opens its
ports only when every slice reports that it has left reset. Until then ``prim_ready`` and
``replay*_valid`` are 0, AXI requests are only those of the drain, and ``STATUS[1]`` reads 1
over APB. A ``CMD`` write during that time ends
with ``apb_pslverr = 1``. Each reset acts on its own domain only. The sequence, the drain and
what each reset does alone are specified in ``doc/plan.rst``, sections Core reset sequence,
Minimum reset lengths and Reset alone and crossings.

Port budgets
------------

The unit's constraints give each interface a share of the clock period at its pins. A budget
of 360 ps on an input means that the data reach the pin at most 360 ps after the clock edge
as it arrives at the unit's registers (the mean arrival, which the hand-off SDC names as a
reference register pin), so your side has the rest of the period less that insertion. Outputs
likewise leave from registers and must be captured by your side within their budget.

========================================== ========== ================== ==================
ports                                      clock      function           scan shift
========================================== ========== ================== ==================
``prim_*``                                 ``clk``    360 ps each way    2 ns each way
``replay0_*``, ``replay1_*``               ``clk``    410 ps each way    2 ns each way
``m_axi_*``                                ``clk``    500 ps each way    2 ns each way
``apb_*``                                  ``pclk``   5 ns each way      2 ns each way
``scan_in[142:0]``, ``scan_out[142:0]``,   ``clk``    364 ps each way    2 ns each way
``scan_en``, ``test_mode``
``scan_in[143]``, ``scan_out[143]``        ``pclk``   5 ns each way      2 ns each way
``rst_n``, ``por_n``                       ``clk``    909 ps to the      2 ns to the
                                                      synchronizer       synchronizer
``presetn``                                ``pclk``   909 ps to the      2 ns to the
                                                      synchronizer       synchronizer
========================================== ========== ================== ==================

In mode ``func`` no setup is timed from ``scan_in`` or to ``scan_out``, since the chains carry
data only in shift, and the resets are timed without hold, as asynchronous inputs.

Every input is timed with a ``BUFx4_ASAP7_75t_R`` as its driver and every output with a 5 fF
load. In mode ``func`` both ``scan_en`` and ``test_mode`` must be 0, and in mode ``shift``
both 1. The sources are ``constraints/tbu_func.sdc`` and ``constraints/tbu_shift.sdc``.

Scan
----

Every flop of the unit is on a scan chain. There are 144 chains, each from ``scan_in[k]`` to
``scan_out[k]``, shifted with ``scan_en = 1`` and ``test_mode = 1`` at 100 MHz on both clock
ports. The flops capture on the rising edge. No chain leaves its slice.

================ ==================== ========== ============================ ============================
chains           owner                clock      flops                        run
================ ==================== ========== ============================ ============================
``16s`` to       slice ``s``          ``clk``    416 each for the slice's     second-layouts and
``16s + 15``     (``s`` = 0 to 7)                chains 0 to 14, 415 for its  sixth-layouts
                                                 chain 15                     (``make measure-scan``,
                                                                              ``make measure-scan-top``)
128 to 141       top                  ``clk``    452 each                     sixth-layouts
                                                                              (``make measure-scan-top``)
142              top                  ``clk``    446                          sixth-layouts
143              top                  ``pclk``   254                          sixth-layouts
================ ==================== ========== ============================ ============================

These are the base revision's chains; stepping B's slice chains are under Stepping B. A slice
holds 6,655 flops and the top 7,028, so the unit holds 60,268. All 144 chains were shifted in
simulation through the top's final netlist with each slice instance as the slice's final
netlist (``make measure-scan-top`` in run release-1.1, on the top of run sixth-layouts;
``doc/verification.rst``, Scan shift), and the pattern of each arrived at its scan output after
its traced length, with its traced polarity. The chains have the same lengths as on release
1.0's top of run fifth-layouts. All 7,028 flops of the top and all 6,655 of the slice lie on
chains, each chain has the flops of one clock, and chains 0 to 127 hold no flop of the top. Each
scan flop drives its successor from ``QN``, so a chain with an odd number of flops inverts: in
the base revision chain 15 of each slice does, and no other.

Hand-off views
--------------

``make handoff`` writes the views of both revisions, ``make handoff-base`` and
``make handoff-b`` one each. Each level's files go to ``build/handoff/REVISION/LEVEL/``, and
``build/handoff/MANIFEST.txt`` lists every file with its size and sha256, what it was made
from, and the inputs of its revision: each database, DEF and GDS with its size, sha256 and
time, the commit whose sources match the synthesis stamp, and the run that describes it.
Nothing under ``build/`` is committed.

====================== ==================================================================
file                   contents
====================== ==================================================================
``LEVEL.gds``          merged GDS. The slice's is the flow's merge of its final DEF; the
                       top's is the flow's top GDS with the slice cell of the same revision
``LEVEL.lef``          abstract, written from the final DEF
``LEVEL_SS.lib``,      Liberty timing model of mode ``func`` at each corner, each written in
``LEVEL_TT.lib``,      a session of its own from the functional SDC without
``LEVEL_FF.lib``       ``set_driving_cell``, timed with the SPEF below; the top's is written
                       with the slice's view of the same corner
``LEVEL.v``            final netlist without fill, decap and tap cells
``LEVEL_physical.v``   final netlist with every cell and the supply pins
``LEVEL_SS.spef``,     parasitics at each corner: the sign-off run's extraction where its
``LEVEL_TT.spef``,     report names the same DEF, else an extraction of the DEF with the
``LEVEL_FF.spef``      platform's rules
``LEVEL_func.sdc``,    the constraints of each mode as read on the final layout at SS, written
``LEVEL_shift.sdc``    out with every port and reference pin resolved, so that they stand
                       without the sign-off command's ``sdc.tcl``, which the source SDC reads
====================== ==================================================================

The corners are those of the ASAP7 cell libraries: SS at 0.63 V and 100 C, TT at 0.70 V and
25 C, and FF at 0.77 V and 0 C. For the base revision the SPEF files come from the sign-off
runs (``build/signoff/tbu_slice`` and ``build/signoff/tbu``). The top's SPEF holds the top's
own nets only. For flat timing, read the slice's SPEF once for each slice instance
(``read_spef -path`` with ``g_slice[s].u_slice``), as ``make measure-flat`` does.

Stepping B is written by ``make handoff-b`` from the ECO's slice (``HANDOFF_B_SLICE_ODB``,
``HANDOFF_B_SLICE_DEF`` and ``HANDOFF_B_SLICE_GDS``: ``build/stepping_b/eco/tbu_slice.odb``,
``build/stepping_b/slice/tbu_slice.def`` and ``build/stepping_b/slice/tbu_slice.gds`` by
default) and the stepping-B top's own layout (``HANDOFF_B_TOP_ODB``, ``HANDOFF_B_TOP_DEF`` and
``HANDOFF_B_TOP_GDS``: ``build/stepping_b/top/eco/tbu.odb``, ``build/stepping_b/top/tbu.def``
and ``build/stepping_b/top/tbu.gds``), not the base top's; the top's parasitics come from the
stepping-B top's sign-off run (``build/signoff/tbu_b``) where its report names the same DEF.
Each top's layout is read with its own revision's slice abstract, and the make fails if that
abstract's pins or size differ from the ones the top was routed to. It also fails, naming each
variable, while an input is missing. ``flow/handoff.mk`` names the runs: second-layouts for the
base slice, stepping-b-eco for the stepping-B slice, sixth-layouts for the base top and
stepping-b-top-eco for the stepping-B top. Both tops were placed and routed against the base
slice's abstract (``build/tbu_slice/views/tbu_slice.lef``), whose pins and size are the
stepping-B slice's (1,108 pins and the size compared, 0 differ, in both revisions of run
release-1.1).

In run release-1.1, ``make handoff`` wrote all 48 files of both revisions from a clean checkout,
each SPEF from the whole sign-off run of its level and revision (``build/handoff/MANIFEST.txt``
names commit 2815fb5 and the runs second-layouts, sixth-layouts, stepping-b-eco and
stepping-b-top-eco).

Timing and sign-off
-------------------

These are the sign-off command's figures from each level's whole sign-off run in run
release-1.1, from fresh extraction with 5% OCV, and the project's flat timing check across the
two levels. SRAM paths are timed on their derated typical view, so any of these figures that
rests on an SRAM path is an estimate. Each level of each revision then passed its release run
in run release-1.1 (``signoff run ... --release``, which also holds the figures to
``runs/signoff.csv``).

============== =============== ============ ================ ======================= ===========================
level          setup at SS     hold at FF   clock slew, TT   verdict                 layout run
============== =============== ============ ================ ======================= ===========================
tbu_slice      +42.2 ps        +10.6 ps     26.8 ps          SIGNOFF PASS, release   second-layouts
tbu            +11.8 ps        +11.5 ps     26.6 ps          SIGNOFF PASS, release   sixth-layouts
both levels,   +28.0 ps        +10.6 ps     --               pass (project check,    sixth-layouts and
flat                                                         not a sign-off)         second-layouts
tbu_slice,     +42.2 ps        +10.6 ps     26.8 ps          SIGNOFF PASS, release   stepping-b-eco
stepping B
tbu,           +11.9 ps        +11.0 ps     26.6 ps          SIGNOFF PASS, release   stepping-b-top-eco
stepping B
both levels,   +28.1 ps        +10.6 ps     --               pass (project check,    stepping-b-top-eco and
flat,                                                        not a sign-off)         stepping-b-eco
stepping B
============== =============== ============ ================ ======================= ===========================

The slices' figures are those of release 1.0. The tops' differ from release 1.0's top of run
fifth-layouts, which gave +18.0 ps of setup and +12.1 ps of hold in both revisions and +33.6 ps
of flat setup, and now differ between the revisions: setup +11.8 ps in the base and +11.9 ps in
stepping B, hold +11.5 ps and +11.0 ps. In both tops the worst setup path is an AXI read-data
input, ``m_axi_rdata[255]`` into ``u_rd_merge``, and the worst hold path the input
``m_axi_wready`` into ``u_wr_merge``, both timed against the port budgets above.

The base top's whole run passed 29 checks and the stepping-B top's 30 (``frozen`` too), none
open; ``antenna``, ``rebuilt`` and ``faults`` had nothing to judge in either, nor ``frozen`` in
the base, and ``record`` wrote the figures to ``runs/signoff.csv`` instead of comparing them.
Their release runs compared them and passed 30 and 31 checks. ``electrical`` is among those
passed: no pin exceeds the slew or capacitance limit at any corner in either mode (worst slew
0.258 ns at SS against 0.32 ns, worst capacitance 5.5 fF at FF against 23.0 fF, in both tops).

The flat check (``make measure-flat``, ``make measure-b``) reads both whole sign-off runs of a
revision, with the slice's parasitics added to the top's in each slice instance (431 of 366,077
drivers bare in the base and 431 of 366,444 in stepping B, against the check's limit of one in a
hundred), and times mode ``func`` (setup at SS, hold at SS and FF) and mode ``shift`` (hold at
SS and FF, +10.6 ps at FF in both revisions) between registers of both levels (run
release-1.1, reports ``build/measure/flat/flat.rpt`` and ``build/measure_b/flat/flat.rpt``).

The check also judges the top's port paths, each against its budget. The SDC counts the budgets
from the mean clock arrival at the registers, and a flat reading would take that mean over the
slices' registers too, so the check holds the clock out of the slices while it reads the SDC:
the ports then count from the top's registers and their mean, as in the top's own sign-off run.
On the runs of release-1.1 (run flat-ports, ``runs/flat-ports.rst``) the port paths read +11.4 ps
of setup at SS (``m_axi_rdata[255]``) and +11.3 ps of hold at FF (``m_axi_wready``) in both
revisions, against +11.8 and +11.5 ps (base) and +11.9 and +11.0 ps (stepping B) in the tops'
sign-off runs. The release-1.1 version of the check took the mean over both levels and showed
-2.8 ps of hold on that input (-2.7 ps in stepping B). A timer that keeps one set of parasitics
for each corner replaces the top's with each slice's: an earlier version of the check, timed so,
read a hold miss of 8.4 ps at FF with most drivers bare (``runs/fourth-layouts.rst``, section
Flat timing). Read your own flat timing the same way, check the annotation, and count the port
budgets from the top's registers alone, as the hand-off SDC does with its resolved reference
pins.

Stepping B
----------

Stepping B changes one rule of the function: a primitive whose ``discard`` flag is set never
updates a tile's occluder (``doc/plan.rst``, section Stepping B). It is made on the routed base
slice by an ECO (``runs/stepping-b-eco.rst``). Its top holds the stepping-B slice, and its own
logic differs from the base top's only in the revision field of the ``ID`` register. Since
release 1.1 the stepping-B top is a database of its own (run stepping-b-top-eco), and its
hand-off views are written from it.

For the integrator:

* Nothing changes at the pins of ``tbu`` or of ``tbu_slice``. The stepping-B top is made by a
  layout ECO on a copy of the routed base top of run sixth-layouts
  (``flow/stepping_b/top_eco.tcl``, run stepping-b-top-eco): seven cells in the APB read path
  (``pclk`` domain) decode the address of ``ID`` and change read-data bits 0 and 1, placed
  beside the APB logic and routed incrementally; 19 nets are routed again clear of the shape
  that the stepping-B slice's abstract adds at the slice edge, and five cells on the broadcast
  of ``bc_data[289]`` are sized. Against the base top, its sign-off run in run release-1.1
  counts 7 cells added, 5 resized, 1 moved and 50 nets rerouted (``eco_cells`` 8, at most 15).
  Outline, pins, pin order and the clock tree are those of the base top (sign-off check
  ``frozen`` against the base top's final DEF: 0 changes in each, run release-1.1), and so are
  the slice placements and the port budgets given above.
* ``ID`` reads ``0x7B1A0001`` in the base and ``0x7B1A0002`` in stepping B. Bits 31:16 hold the
  part, ``0x7B1A`` in both, and bits 15:0 the revision. Software matches the part field and
  reads the revision field (``doc/interface.rst``, section Revisions), and on the base it must
  keep visibility off for draws that may discard. The bench reads each value through its top's
  final netlist (sign-off check ``gatesim`` of ``build/signoff/tbu`` and
  ``build/signoff/tbu_b``, run release-1.1).
* The revision field is not metal-programmable. No spare cells or tie cells are kept for it in
  either top: the base top's value is a constant of its RTL (``ID_VALUE`` in
  ``rtl/top/apb_regs.sv``), folded by synthesis into the read-data logic, and stepping B's comes
  from the seven cells that the ECO added. A later stepping that changes the field needs a
  layout ECO of its own, as stepping B does.
* The slice's abstract keeps every pin and the outline and gains one obstruction on M5,
  x 1.728 to 1.752 um and y 0 to 1 um in slice coordinates: the new wire that leaves the
  ``bc_data[289]`` pin into the slice, which the base left unread. The top drives that pin in
  both revisions (``doc/interface.rst``, section Revisions).
* The scan chains of each slice change length and two of them change polarity (below), so scan
  patterns of the base do not apply to stepping B.
* Take the views of stepping B from ``make handoff-b``, which writes them from the stepping-B
  top's own layout and the stepping-B slice's.

Figures of the stepping-B slice (run stepping-b-eco, whole sign-off run
``build/signoff/tbu_slice_b`` of run release-1.1, SIGNOFF PASS with 29 checks passed, among them
``frozen``, ``equiv`` and ``rtl``), beside the base slice's (run second-layouts). Run release-1.1
gave the same figures as release 1.0 for both slices:

================================================ ============== ==============
figure                                           base           stepping B
================================================ ============== ==============
registers                                        6,655          6,667
placed cells                                     38,897         38,942
cells added and moved by the ECO (``eco_cells``) --             45 (at most
                                                                300)
nets rerouted                                    --             108
utilization                                      51.9%          51.9%
setup slack at SS                                +42.2 ps       +42.2 ps
hold slack at FF                                 +10.6 ps       +10.6 ps
clock-pin slew at TT, clock skew                 26.8, 24.6 ps  26.8, 24.6 ps
mean ``clk`` arrival at SS, TT, FF               284.3, 198.3,  284.4, 198.4,
                                                 149.8 ps       149.8 ps
power at TT under the workload (estimate)        37.72 mW       37.70 mW
static drop at TT, worst rail (estimate)         0.57% ``VSS``  0.58% ``VSS``
                                                 (``VDD``       (``VDD``
                                                 0.55%)         0.55%)
router violations, DRC, LVS                      0, pass, pass  0, pass, pass
================================================ ============== ==============

Figures of the two tops in their whole sign-off runs of run release-1.1: the stepping-B top (run
stepping-b-top-eco, ``build/signoff/tbu_b``, SIGNOFF PASS with 30 checks passed, among them
``frozen``, ``equiv`` and ``rtl``) beside the base top (run sixth-layouts, ``build/signoff/tbu``,
SIGNOFF PASS with 29 checks passed):

================================================ ============== ==============
figure                                           base           stepping B
================================================ ============== ==============
``ID``                                           ``0x7B1A0001`` ``0x7B1A0002``
registers                                        7,028          7,028
placed cells                                     41,241         41,248
cells added, resized and moved by the ECO        --             7, 5, 1 (8 in
                                                                ``eco_cells``,
                                                                at most 15)
nets rerouted                                    --             50
setup slack at SS                                +11.8 ps       +11.9 ps
hold slack at FF                                 +11.5 ps       +11.0 ps
clock-pin slew at TT, clock skew                 26.6, 26.8 ps  26.6, 26.8 ps
mean ``clk`` arrival at SS, TT, FF               605.5, 474.4,  605.5, 474.4,
                                                 398.7 ps       398.7 ps
mean ``pclk`` arrival at SS, TT, FF              112.8, 88.6,   115.3, 90.9,
                                                 75.9 ps        78.1 ps
power at TT under the workload (estimate)        312.09 mW      311.85 mW
static drop at TT, worst rail (estimate)         0.66% ``VSS``  0.66% ``VSS``
                                                 (``VDD``       (``VDD``
                                                 0.61%)         0.61%)
router violations, DRC, LVS                      0, pass, pass  0, pass, pass
================================================ ============== ==============

The stepping-B levels' drops sum to 1.23% of the 3.0% (0.656% and 0.577%), as the base's do
(0.656% and 0.575%). The hand-off views of stepping B (``make handoff-b``, run release-1.1) give
the stepping-B slice's ``clk`` pin the insertion ranges and minimum periods of the base slice in
the table under Clocks, to the 0.01 ps, except for the minimum period at TT, 644.17 ps against
644.21 ps; the stepping-B top's rows are in that table. Release 1.0's stepping-B top, the layout
of run fifth-layouts with the stepping-B slice, gave setup +18.0 ps, hold +12.1 ps, a clock-pin
slew of 27.3 ps and 312.0 mW.

Each slice's chains in stepping B, traced with ``scripts/scan_trace.tcl`` through a netlist
written from ``build/stepping_b/slice/tbu_slice.def`` as for the base top above; the lengths
equal those of the reserves report of the ECO (``build/stepping_b/eco/reserves.txt``):

============ ========== ============= =================================================
slice chain  flops      polarity      change from the base
============ ========== ============= =================================================
0            421        inverting     5 flops added; inverting in stepping B only
1            416        not inverting none
2            423        inverting     7 flops added; inverting in stepping B only
3 to 14      416 each   not inverting none
15           415        inverting     none
============ ========== ============= =================================================

All 6,667 flops of the slice lie on its chains. The longest slice chain, 423 flops, is within
the 500 that the specification allows. The unit holds 60,364 flops in stepping B. The top's
chains are those of the base top: the top's ECO added no flop. The stepping-B slice's chains
were also shifted through its final netlist, and all 144 chains of the stepping-B top of run
stepping-b-top-eco through its netlist with each slice instance as the stepping-B slice's
netlist (the scan part of ``make measure-b``, run release-1.1). Each pattern arrived after its
traced length with its traced polarity, and the longest chain is 452 flops, at the top.

Known limits
------------

* Release 1.1: each level of each revision gave SIGNOFF PASS in its whole sign-off run and in
  its release run, from a clean checkout of commit 2815fb5 (run release-1.1,
  ``runs/release-1.1.rst``), and every measurement of ``make measure`` and ``make measure-b``
  passed.
* The SRAMs are the platform's ``fakeram_256x64`` and ``fakeram7_64x256``. Their Liberty
  views have a typical corner only, so the constraints derate their cell delays by 10%
  (0.90 early, 1.10 late) at every corner. Every timing figure on an SRAM path, the power and
  the IR drop are estimates. Their GDS cells are empty, and the simulation models are the
  project's own (``rtl/macro``). Replace each with the real SRAM of the same pins before
  tape-out.
* ASAP7's extraction rules hold one RC model, so the SS, TT and FF SPEF files are one
  extraction. There is no maximum-RC or minimum-RC file.
* The Liberty views cover mode ``func`` only. The top's view leaves out path exceptions with
  ``-through`` or ``-to``, so it may be tighter than the block on those paths.
* The scan shift simulation is zero-delay. It shows each chain's order, polarity and clock, and
  the timing of mode ``shift`` rests on the sign-off command's timing checks.
* The tops of release 1.1 are not those of release 1.0: the base top is built from base inputs
  alone (run sixth-layouts) and the stepping-B top is its own database, made by ECO with the
  revision field (run stepping-b-top-eco). Run release-1.1 built both from a clean checkout,
  signed them off and wrote their hand-off views, and the tops' figures on this page are its
  own. Their insertion delays and margins differ from release 1.0's (setup +11.8 ps and
  +11.9 ps against +18.0 ps), so a chip timed with release 1.0's views must be timed again
  with those of release 1.1.

Later changes in metal
----------------------

From release 1.2 the layouts of both levels are ready for a late change made in metal alone,
which changes no base layer of either level: the slices and the top keep their cells, places,
fill, pins and clock trees, and only wires and vias change. Release 1.1's layouts have neither
spares nor the tie-cell revision field, and a change to them needs base layers.

Spare cells. Each slice holds 1,201 spare cells and the top 1,584 in its spine band (counts,
mix, places and names: ``doc/plan.rst``, Spare cells). Every spare is named ``spare_*`` and
fixed. A spare gate has its inputs on its group's tie-low net and its output open, and is
``dont_touch`` with its tie cell and tie net; a spare flop (``SDFHx1``) has D on the tie net, is
a sink of the clock of the registers beside it and sits on its level's scan chains. A change
takes a spare by clearing ``dont_touch`` on it and on its tie net, moving its inputs to the
change's nets and joining its output to its loads; it keeps its name and place. A taken flop
keeps its clock leaf and its chain position, so it must be taken from a spare on the clock that
the function needs: in the slice, twelve flops are reserved beside the registers of the
``clk`` port, the broadcast FIFO's gate, the walker's gate and the tile gate, and the
stepping-B change took all twelve (``runs/stepping-b-eco.rst``, run stepping-b-metal). The
project's ECO scripts show the procedure (``flow/stepping_b/eco.tcl`` for the slice,
``flow/stepping_b/top_eco.tcl`` for the top): open incremental global routing, rewire, destroy
the wires of the touched nets, close the incremental route, route in detail, extract, and hold
the result to the base's final DEF with the sign-off command's ``[frozen]`` table (``base_layers``,
``pins``, ``pin_order``, ``outline``, ``clock_tree``). The equivalence checks pair a taken spare
flop with its RTL register by function; its name stays ``spare_*``.

Revision field. ``ID[15:0]`` is read from 16 pairs of a tie-high and a tie-low cell at the top
(``u_apb_regs.u_rev_ties.g_bit[i].u_tie_high`` and ``u_tie_low``), each pair side by side beside
the read gate of its bit. A later stepping sets its revision by moving each changed bit's read
gate input to the other cell of its pair, as stepping B does for bits 0 and 1; its patch sets the
wrapper's ``REVISION`` parameter, so that its synthesis, which the sign-off command compares
with the layout, reads the same cells.

A change in the slice changes its GDS and may change its abstract (a new wire at a pin, as
stepping B's at ``bc_data[289]``) and its timing views, so the top's wires are checked against
the new abstract's shapes (``flow/stepping_b/abstract_conflicts.py``) and routed clear of them,
and the top is timed again with the new views. The base top times ``bc_data[289]``, which the
base slice does not read, against the slice's input budget for the broadcast, so that stepping
B needs no sizing at the top; a later change that makes another unread slice input live needs
the same at the top beforehand.
