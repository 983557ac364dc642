Chip integration
================

The tile binning unit is delivered as one hard block, ``tbu``, which you place in the GPU's
floorplan. It holds eight placed instances of the hardened slice ``tbu_slice`` around a
central spine, and every signal, clock, reset and test port of the unit is a pin of ``tbu``.
The slice views are delivered too, for hierarchical timing, LVS and the SRAM substitution
described under Known limits. Port behaviour is specified in ``doc/interface.rst`` and the
function in ``doc/plan.rst``.

The figures on this page come from the base revision's layouts: the slice of run
second-layouts (``runs/second-layouts.rst``), the top of run power-on-fix (row power-on-fix of
``runs/README.rst``, record ``runs/third-layouts.rst``) and the sign-off figures that
``runs/signoff.csv`` keeps for both. Figures read from the hand-off views name
``make handoff-base``, which writes them from those same layouts. The SRAMs have a
typical-only timing view, derated by 10% (see Known limits), so every figure that rests on
an SRAM path or on SRAM power is an estimate and is marked so. Figures that do not exist yet
are marked *to be filled from the release run*.

Outline
-------

Both levels are rectangles with a core margin of 1.08 um. Sizes are read from the final DEFs
(``build/tbu_slice/final/tbu_slice.def``, ``build/tbu/final/tbu.def``).

========== ===================== ===================== ============== ==================== ====================
level      die (um)              core (um)             core (um2)     routing layers       run
========== ===================== ===================== ============== ==================== ====================
tbu        677.124 x 317.366     674.946 x 315.090     212,669        M1 to M7             power-on-fix
tbu_slice  161.281 x 124.683     159.084 x 122.310     19,458         M1 to M6             second-layouts
========== ===================== ===================== ============== ==================== ====================

M8 and M9 are free over the whole of ``tbu`` for the chip's own grid and routing. Each abstract
closes every layer that its level uses over the whole area, and keeps the level's own shapes
only within 1 um of the edge, where the pins are.

The slices stand in two rows of four on either side of a 60 um spine, with 7.9 to 8.1 um
channels between them (run power-on-fix). The north row is at R0 and the south row mirrored
(FS in the DEF), so that every slice's pin edge faces the spine.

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
the central channel. Counts and spans are read from the final DEF of run power-on-fix.

=================================== ====== ====== ======== ==================== ==============
interface                           edge   pins   layers   span (um)            run
=================================== ====== ====== ======== ==================== ==============
primitive (``prim_*``)              west   258    M4, M6   y 129.7 to 187.4     power-on-fix
clock, resets and test (``clk``,    west   5      M4, M6   y 131.5 to 159.0     power-on-fix
``rst_n``, ``por_n``, ``scan_en``,
``test_mode``)
scan (``scan_in``, ``scan_out``)    west   288    M4, M6   y 135.5 to 187.7     power-on-fix
AXI4 manager (``m_axi_*``)          east   682    M4, M6   y 129.7 to 187.7     power-on-fix
replay (``replay0_*``,              east   132    M4, M6   y 159.3 to 177.4     power-on-fix
``replay1_*``)
APB3 with ``pclk`` and ``presetn``  north  84     M5, M7   x 334.7 to 342.5     power-on-fix
=================================== ====== ====== ======== ==================== ==============

In all there are 551 pins on the west edge, 814 on the east and 84 on the north (power-on-fix).
The exact shapes are in the top's abstract, ``tbu.lef``.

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
tbu        M7     power-on-fix     125 vertical straps, 0.544 um wide, every 5.4 um over the
                                   whole die height; one more ``VSS`` strap at the east edge
                                   is split around the spine band
tbu_slice  M6     second-layouts   23 horizontal straps, 0.288 um wide, every 5.4 um over the
                                   core width
========== ====== ================ ==========================================================

Grid layers:

* slice: M1 followpins and M2 rails, M5 and M6 straps at a 5.4 um pitch, the SRAMs' M4
  supply pins joined from M5 (``flow/tbu_slice/pdn.tcl``);
* top: the same M1, M2, M5 and M6 grid in the spine and channels, and M7 straps over the
  whole die that join every slice's M6 pins and the spine grid (``flow/tbu/pdn.tcl``).

Connect the chip's grid to every M7 strap along its length. The static IR-drop figures below
were computed with the supply applied to each level's own supply pins along their length (the
top's M7 straps, the slice's M6 straps), at TT (0.70 V) with the activity of the bench run
``workload``. The specification's 3% per rail is shared out between the levels because
their drops add.

========== ======== ============ ===================================== ================================
level      share    worst drop   worst rail                            run
========== ======== ============ ===================================== ================================
tbu        1.0%     0.66%        ``VSS`` (``VDD`` 0.61%)               power-on-fix (``runs/third-layouts.rst``)
tbu_slice  2.0%     0.57%        ``VSS`` (``VDD`` 0.55%)               second-layouts (``runs/second-layouts.rst``)
sum        3.0%     1.23%
========== ======== ============ ===================================== ================================

These drops are estimates, since they rest on the SRAM power that the specification assumes
(4 mW for each ``fakeram_256x64`` and 6 mW for each ``fakeram7_64x256``). On the same basis
the unit draws 312 mW at TT under the workload (``runs/signoff.csv``, ``power_mw`` of ``tbu``,
run power-on-fix), of which each slice draws 37.7 mW (``power_mw`` of ``tbu_slice``, run
second-layouts), 301.8 mW for the eight.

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
states, are:

========== ========= ======================== ======================== ========================
level      clock     SS (0.63 V, 100 C)       TT (0.70 V, 25 C)        FF (0.77 V, 0 C)
========== ========= ======================== ======================== ========================
tbu        ``clk``   550 to 612 ps, 880.3     431 to 476 ps, 626.4     355 to 402 ps, 500.0
tbu        ``pclk``  105 to 112 ps, 957.6     81 to 88 ps, 649.6       66 to 75 ps, 480.4
tbu_slice  ``clk``   236 to 276 ps, 897.9     167 to 197 ps, 644.2     124 to 153 ps, 556.8
========== ========= ======================== ======================== ========================

Each cell gives the insertion range and the minimum period in ps. The figures come from
``make handoff-base`` on the layouts of runs power-on-fix (top) and second-layouts (slice). The
minimum periods are estimates, because they include the SRAM paths.

Balance your clock tree to the ``clk`` pin of ``tbu`` with these insertion delays. The slices'
clocks are inside the block and need nothing from you.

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

================ ==================== ========== ============================ =========================
chains           owner                clock      flops                        run
================ ==================== ========== ============================ =========================
``16s`` to       slice ``s``          ``clk``    416 each for the slice's     second-layouts
``16s + 15``     (``s`` = 0 to 7)                chains 0 to 14, 415 for its  (``make measure-scan``)
                                                 chain 15
128 to 141       top                  ``clk``    452 each                     power-on-fix
142              top                  ``clk``    446                          power-on-fix
143              top                  ``pclk``   254                          power-on-fix
================ ==================== ========== ============================ =========================

A slice holds 6,655 flops and the top 7,028, so the unit holds 60,268. The slice chains were
shifted through the slice's final netlist and the pattern arrived after each traced length. The
top's chains were traced through the top netlist that ``make handoff-base`` wrote
(``scripts/scan_trace.tcl``) and were not shifted in simulation. Each scan flop drives its
successor from ``QN``, so a chain with an odd number of flops inverts: chain 15 of each slice
does, and no other.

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
                       without the sign-off helper that the source SDC reads
====================== ==================================================================

The corners are those of the ASAP7 cell libraries: SS at 0.63 V and 100 C, TT at 0.70 V and
25 C, and FF at 0.77 V and 0 C. For the base revision the SPEF files come from the sign-off
runs (``build/signoff/tbu_slice`` and ``build/signoff/tbu``). The top's SPEF holds the top's
own nets only. For flat timing, read the slice's SPEF once for each slice instance
(``read_spef -path`` with ``g_slice[s].u_slice``), as ``make measure-flat`` does.

Stepping B is written by ``make handoff-b`` from the ECO's slice (``HANDOFF_B_SLICE_ODB``,
``HANDOFF_B_SLICE_DEF`` and ``HANDOFF_B_SLICE_GDS``, under ``build/stepping_b/final/`` by
default) and the base top's layout. The top's layout is read with the stepping-B slice's
abstract, and the make fails if that abstract's pins or size differ from the ones the top was
routed to. It also fails, naming each variable, while an input is missing.

Timing and sign-off
-------------------

These are the sign-off command's figures for the base revision, from fresh extraction with
5% OCV. SRAM paths are timed on their derated typical view, so any of these figures that
rests on an SRAM path is an estimate.

========== =============== ============ ================ ======================= =================================
level      setup at SS     hold at FF   clock slew, TT   verdict                 run
========== =============== ============ ================ ======================= =================================
tbu_slice  +42.2 ps        +10.6 ps     26.8 ps          SIGNOFF PASS            second-layouts
tbu        +16.0 ps        +12.0 ps     28.7 ps          all checks but          power-on-fix (``runs/third-layouts.rst``)
                                                         ``electrical`` pass
========== =============== ============ ================ ======================= =================================

Known limits
------------

* The unit is not signed off. The slice's sign-off run gives SIGNOFF PASS (run
  second-layouts). The top's whole run passes every check but ``electrical``, where four pins
  on the inverted ``test_mode`` net exceed the 0.32 ns slew limit, the worst at 1.233 ns at SS
  (run power-on-fix, ``signoff/pending``).
* Flat timing across the two levels misses hold by 8.4 ps at FF between registers of the two
  levels, though each level alone meets hold (``make measure-flat`` on the layouts of runs
  second-layouts and power-on-fix, ``signoff/pending``).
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
* The top's scan chains are traced only. No shift simulation covers them.

To be filled from the release run
---------------------------------

The following figures do not exist yet.

============================================ =========================================
figure                                       value
============================================ =========================================
sign-off verdict of each level               *to be filled from the release run*
setup and hold slack of each level           *to be filled from the release run*
static IR drop of each level                 *to be filled from the release run*
stepping B: setup and hold of the slice      *to be filled from the release run*
and the top
stepping B: static IR drop of the slice      *to be filled from the release run*
stepping B: cells added or moved in a slice  *to be filled from the release run*
stepping B: scan chain lengths of the slice  *to be filled from the release run*
stepping B: insertion delay and minimum      *to be filled from the release run*
period of the views
============================================ =========================================
