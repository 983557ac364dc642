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
release-1.2 (``runs/release-1.2.rst``) built all four from a clean checkout with
``make -j4 signoff SIGNOFF_SLOTS=2 SIGNOFF_JOBS=7 SIGNOFF_RECORD=1``, and each whole sign-off
run gave SIGNOFF PASS (sign-off command 1.6d); the release runs of each level of each revision
followed in the same checkout (``make -j4 release SIGNOFF_SLOTS=2 SIGNOFF_JOBS=7``, verdicts in
``runs/release-1.2.rst``), and ``make handoff`` wrote the hand-off views there. Its whole sign-off runs are the
ones quoted below, and their figures are recorded in ``runs/signoff.csv``. Both base levels are
new since release 1.1: they are built from base inputs alone with spare cells at both levels,
and the revision field of ``ID`` is read from tie cells (runs spares-slice and spares-top).
Stepping B is made at both levels on a copy of the routed base layout as a change in metal
alone: no cell is added, removed, moved or resized, and only wires and vias change.

=============== ========== =================== ======================================= ============================
revision        level      layout run          record                                  sign-off run
=============== ========== =================== ======================================= ============================
base            tbu_slice  spares-slice        ``runs/spares-slice.rst``               ``build/signoff/tbu_slice``
base            tbu        spares-top          ``runs/spares-top.rst``, section Run    ``build/signoff/tbu``
                           (section Run        reset-gates (the reset ports' bypass
                           reset-gates)        gates beside their ports)
stepping B      tbu_slice  stepping-b-metal    ``runs/stepping-b-eco.rst``, section    ``build/signoff/tbu_slice_b``
                                               Run stepping-b-metal (metal-only ECO
                                               on a copy of the routed base slice)
stepping B      tbu        spares-top          ``runs/spares-top.rst``, sections       ``build/signoff/tbu_b``
                           (section Run        Stepping-B top and Run reset-gates
                           reset-gates)        (metal-only ECO on a copy of the
                                               routed base top)
=============== ========== =================== ======================================= ============================

Run release-1.2 built both tops from the sources, with the scripts of section Run reset-gates
of ``runs/spares-top.rst`` (commit 955249b: the test-mode bypass gates of the reset ports fixed
beside their synchronizers' first stages, and the top's grid spare flops on the core clock
only). The tops' figures on this page are those of that build, not of that section's trial
layout. In run release-1.2 the base top's routing log reads +21.6 ps of setup at SS and +12.1 ps
of hold at FF after its last repair round (``5_2_route.log``), and the flow's report of the
routed database (``make report-route-top``) +19.2 ps and +12.1 ps. The slices are those of runs
spares-slice and stepping-b-metal.

The SRAMs have a typical-only timing view, derated by 10% (see Known limits), so every figure
that rests on an SRAM path or on SRAM power is an estimate and is marked so.

Outline
-------

Both levels are rectangles with a core margin of 1.08 um. Sizes are read from the final DEFs
(``build/tbu_slice/final/tbu_slice.def``, layout run spares-slice, and ``build/tbu/final/tbu.def``,
layout run spares-top, section Run reset-gates) of run release-1.2. The stepping-B levels
(``build/stepping_b/slice/tbu_slice.def``, run stepping-b-metal, and
``build/stepping_b/top/tbu.def``, run spares-top, sections Stepping-B top and Run reset-gates) keep
the base levels' base layers, outline, pins, pin order and clock tree: their sign-off checks
``frozen`` compare them with the base levels' final DEFs and found 0 changes in each (run
release-1.2). Their slice placements, macro placements and supply pins read the same as the base's
too, so the outline, placements, pins and supply pins given below hold for both revisions. The
outlines, slice placements and supply pins are release 1.1's; the signal pins are not (Pins,
below).

========== ===================== ===================== ============== ==================== ====================
level      die (um)              core (um)             core (um2)     routing layers       run
========== ===================== ===================== ============== ==================== ====================
tbu        677.124 x 317.366     674.946 x 315.090     212,669        M1 to M7             spares-top (section
                                                                                           Run reset-gates)
tbu_slice  161.281 x 124.683     159.084 x 122.310     19,458         M1 to M6             spares-slice
========== ===================== ===================== ============== ==================== ====================

M8 and M9 are free over the whole of ``tbu`` for the chip's own grid and routing. Each abstract
closes every layer that its level uses over the whole area, and keeps the level's own shapes
only within 1 um of the edge, where the pins are.

The slices stand in two rows of four on either side of a 60 um spine, with 7.9 to 8.1 um
channels between them (run spares-top, section Run reset-gates). The north row is at R0 and the
south row mirrored (FS in the DEF), so that every slice's pin edge faces the spine. The slice
origins and orientations are read from the final DEFs of both tops of run release-1.2 (layout run
spares-top, section Run reset-gates), which agree, and equal release 1.1's:

========== ========================== =============
slices     origin (um)                orientation
========== ========================== =============
0 to 3     x 4.032, 173.376, 342.576, N
           511.920; y 188.683
4 to 7     the same x; y 4.000        FS
========== ========================== =============

Each slice holds four SRAM macros, 32 in the unit (run spares-slice; MY is FN in the DEF):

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
the central channel. Counts and spans (of the pin centres) are read from the final DEF of the
base top of run release-1.2 (layout run spares-top, section Run reset-gates); the stepping-B
top's final DEF of the same run has the same pins, shape for shape.

=================================== ====== ====== ======== ==================== ====================
interface                           edge   pins   layers   span (um)            run
=================================== ====== ====== ======== ==================== ====================
primitive (``prim_*``)              west   258    M4, M6   y 129.7 to 187.0     spares-top (section
                                                                                Run reset-gates)
clock, resets and test (``clk``,    west   5      M4, M6   y 135.6 to 155.3     spares-top (section
``rst_n``, ``por_n``, ``scan_en``,                                              Run reset-gates)
``test_mode``)
scan (``scan_in``, ``scan_out``)    west   288    M4, M6   y 136.2 to 187.7     spares-top (section
                                                                                Run reset-gates)
AXI4 manager (``m_axi_*``)          east   682    M4, M6   y 129.7 to 187.7     spares-top (section
                                                                                Run reset-gates)
replay (``replay0_*``,              east   132    M4, M6   y 171.8 to 183.1     spares-top (section
``replay1_*``)                                                                  Run reset-gates)
APB3 with ``pclk`` and ``presetn``  north  84     M5, M7   x 334.7 to 342.5     spares-top (section
                                                                                Run reset-gates)
=================================== ====== ====== ======== ==================== ====================

In all there are 551 pins on the west edge, 814 on the east and 84 on the north (run
spares-top, section Run reset-gates). The exact shapes are in the top's abstract, ``tbu.lef``,
which ``make handoff`` writes from the final DEF. The edges, bands and counts are those of
release 1.1, but the top's pins were placed again with its new layout: 1,399 of the 1,449 signal
pins lie elsewhere than in the final DEF of release 1.1 (layout run sixth-layouts, built again
from commit 2815fb5), 673 of them on the other layer of their pair, and the order along each
edge differs. Take the pins from release 1.2's ``tbu.lef``.

The slice has all 1,106 of its signal pins on its south edge (in slice coordinates), 636 on
M3 and 470 on M5 (run spares-slice; 17 scan and configuration pins lie elsewhere than in the
slice of release 1.1, layout run second-layouts). Broadcast and credits lie in the west third
(x 1.0 to 47.4 um), the read and write buses in the middle (x 47.4 to 132.9 um), and replay,
status, configuration and scan in the east third. Its clock pin is at x 80.652 um on M5.

Power
-----

The unit has one supply, ``VDD`` and ``VSS``. Its supply pins are the top grid's M7 straps.

========== ====== ================ ==========================================================
level      layer  run              supply pins of each net
========== ====== ================ ==========================================================
tbu        M7     spares-top       125 vertical straps, 0.544 um wide, every 5.4 um, from
                  (section Run     y 1.071 to 316.179 um (the core height); one more ``VSS``
                  reset-gates)     strap at the east edge is split around the spine band
                                   (y 131.337 to 185.049 um open), so ``VSS`` has 127 shapes
tbu_slice  M6     spares-slice     23 horizontal straps, 0.288 um wide, every 5.4 um over the
                                   core width
========== ====== ================ ==========================================================

Grid layers:

* slice: M1 followpins and M2 rails, M5 and M6 straps at a 5.4 um pitch, the SRAMs' M4
  supply pins joined from M5 (``flow/tbu_slice/pdn.tcl``);
* top: the same M1, M2, M5 and M6 grid in the spine and channels, and M7 straps over the
  whole core that join every slice's M6 pins and the spine grid (``flow/tbu/pdn.tcl``).

The supply pins of both levels are those of release 1.1, shape for shape (at the top, the final
DEF of run release-1.2 against release 1.1's, built again from commit 2815fb5). Connect the chip's
grid to every M7 strap along its length. The static IR-drop figures below come from the whole
sign-off runs of run release-1.2, computed with the supply applied to each level's own supply
pins along their length (the top's M7 straps, the slice's M6 straps), at TT (0.70 V) with the
activity of the bench run ``workload``. The specification's 3% per rail is divided between the
levels because their drops add.

========== ======== ============ ===================================== ================================
level      share    worst drop   worst rail                            run
========== ======== ============ ===================================== ================================
tbu        1.0%     0.66%        ``VSS`` (``VDD`` 0.62%)               spares-top, section Run
                                                                       reset-gates (``build/signoff/tbu``)
tbu_slice  2.0%     0.55%        ``VDD`` (``VSS`` 0.52%)               spares-slice (``build/signoff/tbu_slice``)
sum        3.0%     1.21%
========== ======== ============ ===================================== ================================

The worst drops are 4.61 mV on ``VSS`` and 4.31 mV on ``VDD`` of the top, both inside north-row
slices (``g_slice[1]`` at (254.0, 249.7) um and ``g_slice[2]`` at (423.2, 250.1) um; items
``ir/drop/VSS`` and ``ir/drop/VDD`` of ``build/signoff/tbu``, run release-1.2, layout run
spares-top, section Run reset-gates), and 3.83 mV on ``VDD`` and 3.67 mV on ``VSS`` in the slice,
at a clock leaf buffer at (105.6, 122.9) um in slice coordinates, near its north edge (run
spares-slice). Run release-1.1 gave 0.66% at the top and 0.57% in the slice, 1.23% in all. Stepping
B's figures are under Stepping B.

These drops are estimates, since they rest on the SRAM power that the specification assumes (4 mW
for each ``fakeram_256x64`` and 6 mW for each ``fakeram7_64x256``). On the same basis the unit
draws 313.2 mW at TT under the workload (figure ``power_mw`` of ``build/signoff/tbu`` in run
release-1.2, layout run spares-top, section Run reset-gates), of which each slice draws 37.9 mW
(``power_mw`` of ``build/signoff/tbu_slice``, run release-1.2, layout run spares-slice), 302.9 mW
for the eight. In run release-1.1 the unit drew 312.1 mW and its slice 37.7 mW.

Idle, with every clock gate closed and only the clocks running, the unit's standard cells (the top
and all eight slices) draw 9.88% of their power under full load in both revisions: 14.572 mW
against 147.483 mW at TT in the base, 14.572 mW against 147.548 mW in stepping B
(``make measure-idle`` and ``make measure-b`` in run release-1.2, lines ``MEASURE idle_ratio``, on
the routed netlists of the base and stepping-B tops of run spares-top, section Run reset-gates, and
of the slices of runs spares-slice and stepping-b-metal, with the extracted parasitics of their
whole sign-off runs; reports ``build/measure/idle/idle.rpt`` and
``build/measure_b/idle/idle.rpt``). Run release-1.1 gave 9.67% in both revisions. The spare flops
on the ungated ``clk`` (eight in each slice, six at the top) are among the registers on a running
clock in the idle figure. The SRAMs are left out of that ratio, and the part of it on SRAM pin nets
(3.2 mW at full load) is an estimate.

Clocks
------

========= ======================= ============ ============ ==================================
clock     pin                     function     scan shift   domain
========= ======================= ============ ============ ==================================
``clk``   west edge, M4, y 146.7  909 ps       10 ns        everything but the APB registers
``pclk``  north edge, M5, x 337.9 10 ns        10 ns        the APB slave and its registers
========= ======================= ============ ============ ==================================

The two clocks are asynchronous to each other: declare them so in your constraints. Every
crossing between them inside the unit goes through a synchronizer or a qualified capture (the
crossings listed in ``signoff/tbu.toml``), and the unit's SDC bounds those paths to one core
period (909 ps) without hold checks. Uncertainty is 27 ps for setup and 8 ps for hold.

Inside ``tbu`` a trunk along the spine carries ``clk`` to a branch for each slice's clock pin
and to the spine registers, whose leaves are delayed to match the slices' own insertion. The
insertion from the pin to the registers, as the hand-off views give it (rising edge, zero
input transition, early and late with the 5% derates), and the minimum period that each view
states, are as follows for the base and stepping-B tops (run spares-top, section Run
reset-gates) and the slice (run spares-slice; the stepping-B slice of run stepping-b-metal gives
the same figures to the 0.01 ps):

========================== ========= ======================== ======================== ========================
level and layout run       clock     SS (0.63 V, 100 C)       TT (0.70 V, 25 C)        FF (0.77 V, 0 C)
========================== ========= ======================== ======================== ========================
tbu, base, spares-top      ``clk``   588 to 649 ps, 879.0     458 to 501 ps, 631.3     379 to 421 ps, 503.9
tbu, base, spares-top      ``pclk``  103 to 111 ps, 943.4     83 to 90 ps, 639.5       73 to 79 ps, 468.9
tbu, B, spares-top         ``clk``   588 to 649 ps, 879.0     458 to 501 ps, 631.3     379 to 421 ps, 503.9
tbu, B, spares-top         ``pclk``  103 to 111 ps, 943.4     83 to 90 ps, 639.5       73 to 79 ps, 468.9
tbu_slice, spares-slice    ``clk``   259 to 301 ps, 895.9     183 to 214 ps, 643.7     140 to 165 ps, 537.2
========================== ========= ======================== ======================== ========================

Each cell gives the insertion range and the minimum period in ps, read from the views that
``make handoff`` wrote in run release-1.2 (``build/handoff/REVISION/LEVEL/LEVEL_CORNER.lib``): the
``min_clock_tree_path`` and ``max_clock_tree_path`` rise values at zero input transition, and the
``minimum_period`` of the clock pin. The two tops' insertion ranges agree to 0.01 ps and their
minimum periods to 0.02 ps (``clk`` at TT: 631.30 ps in both); the stepping-B change adds no cell
to either clock. The minimum periods are estimates, because they include the SRAM paths; that of
``pclk`` comes from its APB paths, whose clock is 10 ns. The views of run release-1.1 gave ``clk``
566 to 619 ps and 881.0 ps at SS at the top, and 236 to 276 ps and 897.9 ps in the slice; the
slice's tree is one level deeper since the spares (``runs/spares-slice.rst``, Timing and layout).

The port budgets below count from the mean arrival of each clock at the unit's registers. In the
whole sign-off runs of the tops in run release-1.2 (``build/signoff/tbu`` and
``build/signoff/tbu_b``, layout run spares-top, section Run reset-gates; figures
``clock_arrival_*_func_*``) that arrival is:

========= ============ ========= ========= =========
clock     revision     SS        TT        FF
========= ============ ========= ========= =========
``clk``   both         627.6 ps  490.8 ps  411.4 ps
``pclk``  both         115.8 ps  92.2 ps   80.0 ps
========= ============ ========= ========= =========

The two tops' arrivals agree to 0.01 ps for ``clk`` and 0.02 ps for ``pclk``. The tops of run
release-1.1 gave 605.5, 474.4 and 398.7 ps for ``clk`` and 112.8, 88.6 and 75.9 ps for ``pclk``
(base). These are a mean over the registers, as the sign-off command computes it for port timing,
and a different measure from the views' insertion ranges above, so the two tables are not compared.
The sign-off runs of run release-1.2 also report a clock-pin slew at TT of 26.6 ps at the top in
both revisions (run spares-top, section Run reset-gates) and 26.3 ps in the slice (runs
spares-slice and stepping-b-metal), and a clock skew of 26.4 ps at the top in both revisions and
15.3 ps in the slice (15.4 ps in stepping B). Run release-1.1 gave 26.6 ps of slew and 26.8 ps of
skew at the top, and 26.8 ps and 24.6 ps in the slice.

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
must run while a reset is low. The bound of one core period on ``por_n`` and ``rst_n``
(Port budgets) holds with +173.5 ps and +173.7 ps at SS in both tops, into the first stages of
their synchronizers, and with +202.0 ps and +202.1 ps into the test-mode bypass gates that the
raw ports also drive (whole sign-off runs ``build/signoff/tbu`` and ``build/signoff/tbu_b`` of run
release-1.2, path group ``path delay``; layout run spares-top, section Run reset-gates, where
those gates stand beside their ports): see Timing and sign-off.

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
``16s`` to       slice ``s``          ``clk``    422 each for the slice's     spares-slice and
``16s + 15``     (``s`` = 0 to 7)                chains 0 to 14, 410 for its  spares-top, section Run
                                                 chain 15                     reset-gates
                                                                              (``make measure-scan``,
                                                                              ``make measure-scan-top``)
128 to 141       top                  ``clk``    459 each                     spares-top, section Run
                                                                              reset-gates
                                                                              (``make measure-scan-top``)
142              top                  ``clk``    447                          spares-top, section Run
                                                                              reset-gates
143              top                  ``pclk``   254                          spares-top, section Run
                                                                              reset-gates
================ ==================== ========== ============================ ============================

These are the chains of both revisions: stepping B's change took only spare flops that were already
on their chains (under Stepping B). The top's chain lengths are those that the placement log of run
release-1.2 gives (``3_1_place_gp_skip_io.log`` of the base top) and that the shift below traced. A
slice holds 6,740 flops (6,655 registers of its logic and 85 spare flops) and the top 7,127 (7,028
and 99 spare flops), so the unit holds 61,047. All 144 chains were shifted in simulation through
the top's final netlist with each slice instance as the slice's final netlist
(``make measure-scan-top`` in run release-1.2, on the base top of run spares-top, section Run
reset-gates, and, in ``make measure-b``, on the stepping-B top; reports
``build/measure/scan/top/scan_top.rpt`` and ``build/measure_b/scan/top/scan_top.rpt``;
``doc/verification.rst``, Scan shift), and the pattern of each arrived at its scan output after its
traced length, with its traced polarity. All 7,127 flops of the top and all 6,740 of the slice lie
on chains, each chain has the flops of one clock, and chains 0 to 127 hold no flop of the top. Each
scan flop drives its successor from ``QN``, so a chain with an odd number of flops inverts: chains
128 to 142 of the top do; chain 143 and the slice chains do not. The longest chain, 459 flops, is
within the 500 that the specification allows. The chains of run release-1.1 were shorter (416 and
415 flops in the slice, 452 and 446 at the top) and only chain 15 of each slice inverted, so scan
patterns of release 1.1 do not apply.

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
variable, while an input is missing. ``flow/handoff.mk`` names the runs: spares-slice for the
base slice, stepping-b-metal for the stepping-B slice, and spares-top for both tops (the
stepping-B top in its section Stepping-B top; both tops as its section Run reset-gates made them,
and run release-1.2 built them from the sources). Both tops were placed and routed against the
base slice's abstract (``build/tbu_slice/views/tbu_slice.lef``), whose pins and size are the
stepping-B slice's (1,108 pins and the size compared, 0 differ, in both revisions of run
release-1.2: ``build/handoff/REVISION/work/tbu/pins.log``).

In run release-1.2, ``make handoff`` wrote all 48 files of both revisions from a clean checkout,
each SPEF from the whole sign-off run of its level and revision (``build/handoff/MANIFEST.txt``
names commit c1414db and the runs spares-slice, stepping-b-metal and spares-top). Of the slice's
views of the two revisions, the abstracts differ in one obstruction (under Stepping B), and the
timing views give the same clock insertion and minimum periods; the two tops' abstracts are the
same file, byte for byte.

Timing and sign-off
-------------------

These are the sign-off command's figures from each level's whole sign-off run in run
release-1.2, from fresh extraction with 5% OCV, and the project's flat timing check across the
two levels. SRAM paths are timed on their derated typical view, so any of these figures that
rests on an SRAM path is an estimate. The release runs of run release-1.2 (``signoff run ...
--release``, which also holds the figures to ``runs/signoff.csv``) are recorded in
``runs/release-1.2.rst``.

============== =============== ============ ================ ======================= ===========================
level          setup at SS     hold at FF   clock slew, TT   verdict                 layout run
============== =============== ============ ================ ======================= ===========================
tbu_slice      +31.6 ps        +11.2 ps     26.3 ps          SIGNOFF PASS            spares-slice
tbu            +4.6 ps         +11.5 ps     26.6 ps          SIGNOFF PASS            spares-top (section Run
                                                                                     reset-gates)
both levels,   +30.0 ps        +11.2 ps     --               pass (project check,    spares-top (section Run
flat                                                         not a sign-off)         reset-gates) and
                                                                                     spares-slice
tbu_slice,     +31.3 ps        +11.2 ps     26.3 ps          SIGNOFF PASS            stepping-b-metal
stepping B
tbu,           +4.6 ps         +11.5 ps     26.6 ps          SIGNOFF PASS            spares-top, sections
stepping B                                                                           Stepping-B top and Run
                                                                                     reset-gates
both levels,   +30.0 ps        +11.2 ps     --               pass (project check,    spares-top (stepping B)
flat,                                                        not a sign-off)         and stepping-b-metal
stepping B
============== =============== ============ ================ ======================= ===========================

The flat rows give the worst paths between registers; the flat check's port paths are below.

Run release-1.1 gave +42.2 ps of setup in the slice and +11.8 ps (base) and +11.9 ps (stepping
B) at the top. The slice lost 10.6 ps of setup to its clock tree, which is one level deeper
since the spares (latency at SS 309 ps against 284 ps), on the same worst paths, from the
broadcast FIFO into the walker (``u_bc_fifo.entry[0][155]`` to ``u_walker.value[2][19]``;
``runs/spares-slice.rst``, Timing and layout). The stepping-B slice's change costs 0.3 ps there.

The core resets' bound of one core period from the port (``set_max_delay -ignore_clock_latency
909`` in ``constraints/tbu_func.sdc``) now has the margin of a register path: ``por_n`` into the
first stage of its synchronizer reads +173.5 ps at SS and ``rst_n`` into its own +173.7 ps, and
the raw ports into the test-mode bypass gates of their synchronizers (``_30424_``, ``_46240_``)
+202.0 ps and +202.1 ps, the same in both tops (path group ``path delay`` of
``timing/func/SS/setup.rpt`` in ``build/signoff/tbu`` and ``build/signoff/tbu_b``, run
release-1.2). Since section Run reset-gates of ``runs/spares-top.rst``, ``flow/tbu/place_syncs.tcl``
fixes each bypass gate beside its port and the first stage of its synchronizer (at x = 2.754 um in
the placement log of run release-1.2), so the raw port's wire is short and the long wire is on
the register side, which has the whole period. In the tops of run spares-top before that change
the placer had put the gate of ``por_n`` 383 um from the port, and the bound read +0.2 ps.

The tops' worst setup path is an AXI read-data input, ``m_axi_rdata[115]`` into
``u_rd_merge.r_beat[115]``, +4.6 ps at SS in both tops (item ``slack/setup/func/SS`` of
``build/signoff/tbu`` and ``build/signoff/tbu_b``, run release-1.2), timed against the port
budgets above; the next are read-data inputs too (``m_axi_rdata[130]`` +7.5 ps,
``m_axi_rdata[109]`` +9.5 ps). This is thinner than release 1.1's worst, ``m_axi_rdata[255]`` at
+11.8 ps (base) and +11.9 ps (stepping B): see Known limits. The tops' worst hold path is
between registers of the write merge (``u_wr_merge.u_chain.stage_payload[3][35]`` into the scan
input of ``[30]``), +11.5 ps at FF in both, and their worst input for hold at FF is
``m_axi_awready`` into ``u_wr_merge.wdata[253]``, +22.0 ps in the base and +20.6 ps in stepping
B (``timing/func/FF`` of the same runs).

The base top's whole run passed 29 checks and the stepping-B top's 30 (``frozen`` too), none
open; ``antenna``, ``rebuilt`` and ``faults`` had nothing to judge in either, nor ``frozen`` in
the base, and ``record`` wrote the figures to ``runs/signoff.csv`` instead of comparing them.
The slices' whole runs passed 28 (base) and 29 (stepping B, ``frozen`` too) checks.
``electrical`` is among those passed: no pin exceeds the slew or capacitance limit at any corner
in either mode (worst slew 0.255 ns at SS, at ``rebuffer2601/A``, against 0.32 ns, and worst
capacitance 6.41 fF at FF, at ``_46443_/Y``, against 23.0 fF, in both tops; items
``electrical/*`` of ``build/signoff/tbu`` and ``build/signoff/tbu_b``, run release-1.2).

The flat check (``make measure-flat``, ``make measure-b``) reads both whole sign-off runs of a
revision, with the slice's parasitics added to the top's in each slice instance (0 of 379,675
drivers with a load are bare in either revision, against the check's limit of one in a hundred;
9,980 drivers in the base and 9,748 in stepping B have no load, among them the open outputs of
spare gates and tie cells, and are counted apart), and times mode ``func`` (setup at SS, hold at
SS and FF) and mode ``shift`` (hold at SS and FF, +11.2 ps at FF in both revisions) between
registers of both levels (run release-1.2, reports ``build/measure/flat/flat.rpt`` and
``build/measure_b/flat/flat.rpt``). Its worst setup path between registers is at the top in both
revisions, ``u_setup.stage3_c[0][6]`` into ``u_setup.record_data[99]`` (+30.0 ps), and its worst
hold path at FF inside a slice, ``u_wq.tail_addr[2][9]`` into the scan input of
``u_wq.tail_addr[2][5]`` of ``g_slice[3]`` (+11.2 ps).

The check also judges the top's port paths, each against its budget. The SDC counts the budgets
from the mean clock arrival at the registers, and a flat reading would take that mean over the
slices' registers too, so the check holds the clock out of the slices while it reads the SDC: the
ports then count from the top's registers and their mean, as in the top's own sign-off run. In run
release-1.2 the port paths read +5.0 ps of setup at SS (``m_axi_rdata[115]``, which the tops' own
runs read at +4.6 ps) and +18.7 ps of hold at FF (``m_axi_awready``; +18.6 ps in stepping B), and
the core resets' bound on ``por_n`` +174.0 ps, in both revisions (full paths in
``build/measure/flat/func.rpt`` and ``build/measure_b/flat/func.rpt``). Release 1.1's first version
of the check took the mean over both levels and showed -2.8 ps of hold on the input
``m_axi_wready`` (run flat-ports, ``runs/flat-ports.rst``). A timer that keeps one set of
parasitics for each corner replaces the top's with each slice's: an earlier version of the check,
timed so, read a hold miss of 8.4 ps at FF with most drivers bare (``runs/fourth-layouts.rst``,
section Flat timing). Read your own flat timing the same way, check the annotation, and count the
port budgets from the top's registers alone, as the hand-off SDC does with its resolved reference
pins.

Stepping B
----------

Stepping B changes one rule of the function: a primitive whose ``discard`` flag is set never
updates a tile's occluder (``doc/plan.rst``, section Stepping B). Since release 1.2 it is made at
both levels as a change in metal alone, each on a copy of the routed base layout: the slice by
``flow/stepping_b/eco.tcl`` (run stepping-b-metal, ``runs/stepping-b-eco.rst``, section Run
stepping-b-metal) and the top by ``flow/stepping_b/top_eco.tcl`` (``runs/spares-top.rst``, section
Stepping-B top, on the base top of its section Run reset-gates). Its top holds the stepping-B
slice, and its own logic differs from the base top's only in the revision field of the ``ID``
register. The hand-off views of stepping B are written from these two layouts.

For the integrator:

* Nothing changes at the pins of ``tbu`` or of ``tbu_slice``, and no cell of either level is
  added, removed, resized or moved; fill stays in place, and only wires and vias change. The
  slice's change maps its 12 flops and 33 gates onto spare cells of the routed base slice near
  their loads, each flop onto a reserved spare flop on its partner's clock, and routes the touched
  nets again: its sign-off run in run release-1.2 counts 0 cells added, removed, resized or moved
  and 86 nets rerouted (``eco_cells`` 0, at most 300). The top's change moves the read gates of
  bits 0 and 1 of ``ID`` to the other tie cell of their pair and routes the rewired nets and the
  nets that cross the shape that the stepping-B slice's abstract adds in each slice instance: its
  sign-off run in run release-1.2 counts 0 cells added, removed, resized or moved and 28 nets
  rerouted (figures ``cells_*`` and ``nets_rerouted`` of ``build/signoff/tbu_b``; ``eco_cells`` 0,
  at most 0). At both levels base layers, outline, pins, pin order and the clock tree are those of
  the base (sign-off check ``frozen`` against the base level's final DEF: 0 changes in each of the
  five, run release-1.2), and so are the slice placements and the port budgets given above.
* ``ID`` reads ``0x7B1A0001`` in the base and ``0x7B1A0002`` in stepping B. Bits 31:16 hold the
  part, ``0x7B1A`` in both, and bits 15:0 the revision. Software matches the part field and
  reads the revision field (``doc/interface.rst``, section Revisions), and on the base it must
  keep visibility off for draws that may discard. The bench reads each value through its top's
  final netlist (sign-off check ``gatesim`` of ``build/signoff/tbu`` and
  ``build/signoff/tbu_b``, run release-1.2).
* The revision field is metal-programmable in both tops: each bit of ``ID[15:0]`` has a
  tie-high and a tie-low cell of its own, side by side, and is wired to one of them (Later
  changes in metal, below). Stepping B's field differs from the base's in bits 0 and 1.
* The slice's abstract keeps every pin and the outline and gains one obstruction on M5,
  x 1.728 to 1.752 um and y 0 to 1 um in slice coordinates: the new wire that leaves the
  ``bc_data[289]`` pin into the slice, which the base leaves unread. It is the only difference
  between the two revisions' ``tbu_slice.lef`` of run release-1.2. The top drives that pin in
  both revisions (``doc/interface.rst``, section Revisions), and the base top already times it
  against the slice's 364 ps input budget (``constraints/tbu_func.sdc``), so that the stepping-B
  top needs no sizing: the bound reads +65.3 ps at SS in the stepping-B top's sign-off run with
  the stepping-B slice's views (+91.4 ps in the base top; worst of the eight slice pins in
  ``timing/func/SS`` of ``build/signoff/tbu_b`` and ``build/signoff/tbu``, run release-1.2), but
  only +1.2 ps in the flat check of stepping B, which ends it at the output of the last buffer
  before the slice pin (``u_bcast.group_data[1][289]`` to ``hold18705/Y``; the worst path through
  a slice boundary in ``build/measure_b/flat/flat.rpt``, run release-1.2).
* The scan chains are those of the base, with the same lengths, order and polarity: every flop
  that the change took was a spare flop on its chain already and keeps its place. Shift patterns
  therefore apply to both revisions, but the taken flops and gates capture the stepping-B logic,
  so capture patterns of the base do not apply to stepping B.
* Take the views of stepping B from ``make handoff-b``, which writes them from the stepping-B
  top's own layout and the stepping-B slice's.

Figures of the stepping-B slice (run stepping-b-metal, whole sign-off run
``build/signoff/tbu_slice_b`` of run release-1.2, SIGNOFF PASS with 29 checks passed, among them
``frozen``, ``equiv`` and ``rtl``), beside the base slice's (run spares-slice,
``build/signoff/tbu_slice``, SIGNOFF PASS with 28 checks passed):

================================================ ============== ==============
figure                                           base           stepping B
================================================ ============== ==============
registers of the logic                           6,655          6,667
flops on the scan chains (spares among them)     6,740          6,740
placed cells                                     40,407         40,407
spare cells left free (tie cells among them)     1,201          1,156 (45
                                                                taken)
cells added and moved by the ECO (``eco_cells``) --             0 (at most
                                                                300)
nets rerouted                                    --             86
utilization                                      52.5%          52.5%
setup slack at SS                                +31.6 ps       +31.3 ps
hold slack at FF                                 +11.2 ps       +11.2 ps
clock-pin slew at TT, clock skew                 26.3, 15.3 ps  26.3, 15.4 ps
mean ``clk`` arrival at SS, TT, FF               309.0, 215.6,  308.9, 215.6,
                                                 162.8 ps       162.8 ps
power at TT under the workload (estimate)        37.86 mW       37.83 mW
static drop at TT, worst rail (estimate)         0.55% ``VDD``  0.55% ``VDD``
                                                 (``VSS``       (``VSS``
                                                 0.52%)         0.53%)
router violations, DRC, LVS                      0, pass, pass  0, pass, pass
================================================ ============== ==============

The registers of the logic are the synthesis netlist's (figure ``registers``); the twelve that
stepping B adds are twelve of the base's 85 spare flops, so the flops on the chains stay 6,740.
The slices of run release-1.1 gave 6,655 and 6,667 registers, 38,897 and 38,942 placed cells
(45 cells added by the ECO of that release), +42.2 ps of setup and +10.6 ps of hold in both
revisions.

Figures of the two tops in their whole sign-off runs of run release-1.2: the stepping-B top (run
spares-top, sections Stepping-B top and Run reset-gates, ``build/signoff/tbu_b``, SIGNOFF PASS
with 30 checks passed, among them ``frozen``, ``equiv`` and ``rtl``) beside the base top (run
spares-top, section Run reset-gates, ``build/signoff/tbu``, SIGNOFF PASS with 29 checks passed):

================================================ ============== ==============
figure                                           base           stepping B
================================================ ============== ==============
``ID``                                           ``0x7B1A0001`` ``0x7B1A0002``
registers of the logic                           7,028          7,028
flops on the scan chains (spares among them)     7,127          7,127
placed cells                                     42,721         42,721
spare cells left free (tie cells among them)     1,584          1,584
cells added, resized and moved by the ECO        --             0, 0, 0 (0 in
                                                                ``eco_cells``,
                                                                at most 0)
nets rerouted                                    --             28
setup slack at SS                                +4.6 ps        +4.6 ps
hold slack at FF                                 +11.5 ps       +11.5 ps
clock-pin slew at TT, clock skew                 26.6, 26.4 ps  26.6, 26.4 ps
mean ``clk`` arrival at SS, TT, FF               627.6, 490.8,  627.6, 490.8,
                                                 411.4 ps       411.4 ps
mean ``pclk`` arrival at SS, TT, FF              115.8, 92.2,   115.8, 92.2,
                                                 80.0 ps        80.0 ps
power at TT under the workload (estimate)        313.19 mW      312.91 mW
static drop at TT, worst rail (estimate)         0.66% ``VSS``  0.66% ``VSS``
                                                 (``VDD``       (``VDD``
                                                 0.62%)         0.61%)
router violations, DRC, LVS                      0, pass, pass  0, pass, pass
================================================ ============== ==============

The stepping-B levels' drops sum to 1.21% of the 3.0% (0.658% and 0.549%), as the base's do
(0.659% and 0.547%). The hand-off views of stepping B (``make handoff-b``, run release-1.2) give
the stepping-B slice's ``clk`` pin the insertion ranges and minimum periods of the base slice in
the table under Clocks, to the 0.01 ps; the stepping-B top's rows are in that table. The
stepping-B top of run release-1.1, made by an ECO that added seven cells and resized five, gave
+11.9 ps of setup, +11.0 ps of hold and 311.85 mW.

Each slice's chains in stepping B, as ``make measure-b`` traced them through a netlist written
from ``build/stepping_b/slice/tbu_slice.def`` and shifted them (run release-1.2, report
``build/measure_b/scan/scan.rpt``):

============ ========== ============= =================================================
slice chain  flops      polarity      change from the base
============ ========== ============= =================================================
0 to 14      422 each   not inverting none
15           410        not inverting none
============ ========== ============= =================================================

All 6,740 flops of the slice lie on its chains, and the unit holds 61,047 flops in stepping B,
as in the base. The top's chains are those of the base top: the top's change took no flop. All
144 chains of the stepping-B top were also shifted through its netlist with each slice instance
as the stepping-B slice's netlist (the scan part of ``make measure-b``, run release-1.2). Each
pattern arrived after its traced length with its traced polarity, and the longest chain is 459
flops, at the top. In run release-1.1, stepping B added seven flops to slice chain 2 and five
to chain 0, and made both inverting.

Known limits
------------

* Release 1.2: each level of each revision gave SIGNOFF PASS in its whole sign-off run from a
  clean checkout (run release-1.2, ``runs/release-1.2.rst``, which also gives the release runs'
  verdicts), every
  measurement of ``make measure`` and ``make measure-b`` passed, and ``make equiv-slice-final``
  proved the routed base slice equal to the RTL.
* The core resets' bound now has the margin of a register path: +173.5 ps (``por_n``) and
  +173.7 ps (``rst_n``) at SS in both tops of run release-1.2 (Timing and sign-off).
* The slice's setup margin fell from +42.2 ps (run release-1.1) to +31.6 ps (+31.3 ps in
  stepping B, run release-1.2): its clock tree is one level deeper since the spares
  (``runs/spares-slice.rst``). The tops' worst paths of ``clk`` are AXI read-data inputs, as in
  release 1.1, but with less margin: ``m_axi_rdata[115]`` into ``u_rd_merge.r_beat[115]`` at
  +4.6 ps at SS in both revisions (run release-1.2), against +11.8 ps (base) and +11.9 ps
  (stepping B) in release 1.1. That slack moves with the placement of the top (+4.6 to +15.4 ps
  over the builds of ``runs/spares-top.rst``, section Run reset-gates), because the budget counts
  from the mean clock arrival and gives these port paths no common-path credit; placing those
  input registers at their pins was tried and lost setup after hold repair
  (``runs/spares-top.rst``, The AXI read-data inputs).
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
* The layouts of release 1.2 are not those of release 1.1: both base levels were built again with
  spare cells and the tie-cell revision field (runs spares-slice and spares-top), and stepping B is
  made on them in metal alone. Outline, slice placements and supply pins are release 1.1's, but the
  top's signal pins were placed again (1,399 of 1,449 lie elsewhere; see Pins), 17 of the slice's,
  the chains are longer, and the insertion delays and margins differ (``clk`` at the top 588 to 649
  ps at SS in run release-1.2 against 566 to 619 ps). A chip floorplanned or timed with release
  1.1's views must take release 1.2's abstract and be timed again with its views.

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
stepping-B slice keeps 1,156 free spares (45 taken), among them 73 flops: by clock, 11 on the
FIFO's gate, 10 on the walker's, 13 on the tile gate, 13 on the replay gate, 12 on the
visibility gate, 7 on the write queue's gate and 7 on ``clk`` (the counts of ``doc/plan.rst``,
Spare cells, less the twelve taken). A later change on the stepping-B slice takes grid flops
of the clock it needs. The stepping-B top took no spare. The project's ECO scripts show the
procedure (``flow/stepping_b/eco.tcl`` for the slice, ``flow/stepping_b/top_eco.tcl`` for the
top): open incremental global routing, rewire, destroy the wires of the touched nets, close the
incremental route, route in detail, extract, and hold the result to the base's final DEF with
the sign-off command's ``[frozen]`` table (``base_layers``, ``pins``, ``pin_order``,
``outline``, ``clock_tree``). The equivalence checks pair a taken spare
flop with its RTL register by function; its name stays ``spare_*``.

Revision field. ``ID[15:0]`` is read from 16 pairs of a tie-high and a tie-low cell at the top
(``u_apb_regs.u_rev_ties.g_bit[i].u_tie_high`` and ``u_tie_low``), each pair side by side beside
the read gate of its bit, fixed in the spine band at x 317.1 to 331.3 um and y 137.7 to 149.0 um
(origins of the 32 cells in the final DEFs of both tops of run release-1.2, layout run
spares-top, section Run reset-gates). A later stepping sets its revision by moving each
changed bit's read gate input to the other cell of its pair, as stepping B does for bits 0 and
1; its patch sets the wrapper's ``REVISION`` parameter, so that its synthesis, which the sign-off
command compares with the layout, reads the same cells.

A change in the slice changes its GDS and may change its abstract (a new wire at a pin, as
stepping B's at ``bc_data[289]``) and its timing views, so the top's wires are checked against
the new abstract's shapes (``flow/stepping_b/abstract_conflicts.py``) and routed clear of them,
and the top is timed again with the new views. The base top times ``bc_data[289]``, which the
base slice does not read, against the slice's input budget for the broadcast, so that stepping
B needs no sizing at the top; a later change that makes another unread slice input live needs
the same at the top beforehand.
