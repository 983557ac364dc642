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

The figures on this page come from these layouts and their release runs. Run chain-rate
built all four from a clean checkout of commit 7da00e5, unattended: ``signoff lock`` passed
(LOCK PASS), then ``make -j4 release SIGNOFF_SLOTS=2 SIGNOFF_JOBS=7`` made a recording run of
each level (``build/signoff/NAME.record``: a whole run for each slice, and for each top the
checks whose figures are recorded) and then each level's release run (``build/signoff/NAME``,
``signoff run ... --release``), a whole sign-off run with the release bars whose ``record``
check compares its figures with those just recorded. Each release run gave SIGNOFF PASS
(sign-off command 1.6d), and ``make handoff`` wrote the hand-off views in the same checkout. The
release runs are the sign-off runs quoted below.

The slices are release 1.2's. The base slice (run spares-slice) and the stepping-B slice (run
stepping-b-metal) were built again from inputs unchanged since release 1.2, and their final DEFs
(``build/tbu_slice/final/tbu_slice.def`` and ``build/stepping_b/slice/tbu_slice.def``) are the same
files, byte for byte, as those of run release-1.2 (compared in run release-1.3; run merge-grant
built them again from the same inputs, and ``runs/merge-grant.rst`` gives their SHA-256; run
chain-rate built them again too, and its two final DEFs have the same SHA-256 as run merge-grant's).
The base top holds a clock gate at the foot of each slice's branch of the clock trunk
(``doc/plan.rst``, Slice branch gates), and its signal pins are placed from the pin table
``flow/tbu/pins.csv``, which holds release 1.2's pins (Pins, below). In each of its merge chains
every stage decides a cycle ahead who fills its head, one of its slices through the slice's
registered ready or the upstream stage through a registered ``go``, and the write and read outputs
take the chains' requests into two skid entries (``rtl/top/merge_chain.sv``,
``rtl/top/wr_merge.sv``, ``rtl/top/rd_merge.sv``; 7,399 registers, 346 more than the top of run
merge-grant). It was laid out once on that RTL with release 1.3's flow unchanged, as run chain-rate
(``runs/chain-rate.rst``; final repair margins of 35 ps for setup and 12 ps for hold,
``flow/tbu/config.mk``), and the final DEF of the clean build (``build/tbu/final/tbu.def``) is the
same file, byte for byte, as that layout's. Stepping B's top is made on a copy of the routed base
top as a change in metal alone, by the script of release 1.2 (``flow/stepping_b/top_eco.tcl``,
``runs/spares-top.rst``, section Stepping-B top): no cell is added, removed, moved or resized, and
only wires and vias change.

=============== ========== =================== ======================================= ============================
revision        level      layout run          record                                  sign-off run
=============== ========== =================== ======================================= ============================
base            tbu_slice  spares-slice        ``runs/spares-slice.rst`` (built again  ``build/signoff/tbu_slice``
                                               from unchanged inputs; final DEF as
                                               in run release-1.2)
base            tbu        chain-rate          ``runs/chain-rate.rst`` (merge chains   ``build/signoff/tbu``
                                               that decide each stage's head a cycle
                                               ahead, and two skid entries at the
                                               write and read outputs, on the
                                               release-1.3 top with the slices'
                                               branch gates and pins from the pin
                                               table)
stepping B      tbu_slice  stepping-b-metal    ``runs/stepping-b-eco.rst``, section    ``build/signoff/tbu_slice_b``
                                               Run stepping-b-metal (metal-only ECO
                                               on a copy of the routed base slice;
                                               final DEF as in run release-1.2)
stepping B      tbu        chain-rate, with    ``runs/spares-top.rst``, section        ``build/signoff/tbu_b``
                           the stepping-B      Stepping-B top (metal-only ECO on a
                           ECO                 copy of the routed base top), applied
                                               to the base top of run chain-rate
=============== ========== =================== ======================================= ============================

In run chain-rate the base top's routing log reads +27.4 ps of setup at SS and +12.1 ps of hold at
FF after its last repair round (``5_2_route.log``): the final repair's rounds ended short of its 35
ps setup target (``The rounds end short of the target (setup)``) and met its 12 ps hold target.
Sign-off reads +27.7 ps and +12.0 ps (Timing and sign-off). The top of run merge-grant read +32.4
ps and +9.3 ps in its routing log and +32.2 ps and +11.6 ps in sign-off, release 1.3's top +23.8 ps
and +12.9 ps, and +35.9 ps and +5.3 ps, and release 1.2's +21.6 ps and +12.1 ps, and +4.6 ps and
+11.5 ps.

The SRAMs have a typical-only timing view, derated by 10% (see Known limits), so every figure
that rests on an SRAM path or on SRAM power is an estimate and is marked so.

Outline
-------

Both levels are rectangles with a core margin of 1.08 um. Sizes are read from the final DEFs
(``build/tbu_slice/final/tbu_slice.def``, layout run spares-slice, and ``build/tbu/final/tbu.def``,
layout run chain-rate) of run chain-rate. The stepping-B levels
(``build/stepping_b/slice/tbu_slice.def``, run stepping-b-metal, and
``build/stepping_b/top/tbu.def``, the stepping-B ECO on the base top of run chain-rate) keep the
base levels' base layers, outline, pins, pin order and clock tree: their sign-off checks
``frozen`` compare them with the base levels' final DEFs and found 0 changes in each (release runs
``build/signoff/tbu_slice_b`` and ``build/signoff/tbu_b`` of run chain-rate). Their slice
placements, macro placements and supply pins read the same as the base's too, so the outline,
placements, pins and supply pins given below hold for both revisions. The outlines, slice
placements and supply pins are release 1.1's and release 1.2's, and the signal pins are release
1.2's (Pins, below).

========== ===================== ===================== ============== ==================== ====================
level      die (um)              core (um)             core (um2)     routing layers       run
========== ===================== ===================== ============== ==================== ====================
tbu        677.124 x 317.366     674.946 x 315.090     212,669        M1 to M7             chain-rate
tbu_slice  161.281 x 124.683     159.084 x 122.310     19,458         M1 to M6             spares-slice
========== ===================== ===================== ============== ==================== ====================

M8 and M9 are free over the whole of ``tbu`` for the chip's own grid and routing. Each abstract
closes every layer that its level uses over the whole area, and keeps the level's own shapes
only within 1 um of the edge, where the pins are.

The slices stand in two rows of four on either side of a 60 um spine, with 7.9 to 8.1 um
channels between them. The north row is at R0 and the south row mirrored (FS in the DEF), so that
every slice's pin edge faces the spine. The slice origins and orientations are read from the
final DEFs of both tops of run chain-rate (layout run chain-rate), which agree, and
equal release 1.2's and release 1.1's:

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
the central channel. From release 1.3 the top's signal pins are release 1.2's: the pin table
``flow/tbu/pins.csv`` (pin, edge, layer, position and shape) was written once from release 1.2's
base top (run release-1.2, commit c1414db) by ``flow/tbu/write_pin_table.py``, and
``flow/tbu/pins.tcl`` places every signal pin from it before the pin placer runs, which then
moves none. The pins are FIXED in the final DEF (release 1.2's were PLACED). The placed-design
check (``make check-floorplan``, ``scripts/check_floorplan.tcl``, which CI runs on a top placed to
its pins) fails on any pin away from its table position, and ``make handoff`` fails if a top's
abstract differs from the table. Counts and spans (of the pin centres) are read from the
final DEF of the base top of run chain-rate (layout run chain-rate), whose ``PINS`` section is
that of run merge-grant's base top, byte for byte; the stepping-B top's final DEF of run
chain-rate has the same ``PINS`` section, byte for byte.

=================================== ====== ====== ======== ==================== ====================
interface                           edge   pins   layers   span (um)            run
=================================== ====== ====== ======== ==================== ====================
primitive (``prim_*``)              west   258    M4, M6   y 129.7 to 187.0     chain-rate
clock, resets and test (``clk``,    west   5      M4, M6   y 135.6 to 155.3     chain-rate
``rst_n``, ``por_n``, ``scan_en``,
``test_mode``)
scan (``scan_in``, ``scan_out``)    west   288    M4, M6   y 136.2 to 187.7     chain-rate
AXI4 manager (``m_axi_*``)          east   682    M4, M6   y 129.7 to 187.7     chain-rate
replay (``replay0_*``,              east   132    M4, M6   y 171.8 to 183.1     chain-rate
``replay1_*``)
APB3 with ``pclk`` and ``presetn``  north  84     M5, M7   x 334.7 to 342.5     chain-rate
=================================== ====== ====== ======== ==================== ====================

In all there are 551 pins on the west edge, 814 on the east and 84 on the north. The exact shapes
are in the top's abstract, ``tbu.lef``, which ``make handoff`` writes from the final DEF. The signal
pins are release 1.2's, shape for shape: the hand-off's own check of each top's abstract against the
pin table, which was written from release 1.2's top and holds its pins, reads ``1449 signal pins
compared, 0 differ`` in both revisions of run chain-rate
(``build/handoff/REVISION/work/tbu/top_pins.log``), and the final DEFs of both tops place every
signal pin at its table position. The abstracts have release 1.2's size, 677.124 x 317.366 um, and
125 ``VDD`` and 127 ``VSS`` shapes on M7 (Power). The two revisions' ``tbu.lef`` of run chain-rate
are the same file, byte for byte, and their pins (every ``PIN``, signal and supply, and the size)
are those of run merge-grant's ``tbu.lef``, byte for byte; the files differ only in obstructions. In
run release-1.3 the abstracts were also compared with release 1.2's ``tbu.lef`` itself
(``flow/handoff/compare_pins.tcl``; 0 of the 1,449 signal pins moved, and the supply pins and the
size were the same); that file is not part of a clean build, and runs merge-grant and chain-rate did
not repeat the comparison. A chip floorplan made with release 1.2's ``tbu.lef`` holds this top.
(Between release 1.1 and release 1.2, 1,399 of the 1,449 signal pins had moved, 673 of them to the
other layer of their pair.)

The slice has all 1,106 of its signal pins on its south edge (in slice coordinates), 636 on
M3 and 470 on M5 (run spares-slice, unchanged since release 1.2; 17 scan and configuration
pins lie elsewhere than in the slice of release 1.1, layout run second-layouts). Broadcast and
credits lie in the west third (x 1.0 to 47.4 um), the read and write buses in the middle (x 47.4
to 132.9 um), and replay, status, configuration and scan in the east third. Its clock pin is at
x 80.652 um on M5.

Power
-----

The unit has one supply, ``VDD`` and ``VSS``. Its supply pins are the top grid's M7 straps.

========== ====== ================ ==========================================================
level      layer  run              supply pins of each net
========== ====== ================ ==========================================================
tbu        M7     chain-rate       125 vertical straps, 0.544 um wide, every 5.4 um, from
                                   y 1.071 to 316.179 um (the core height); one more ``VSS``
                                   strap at the east edge is split around the spine band
                                   (y 131.337 to 185.049 um open), so ``VSS`` has 127 shapes
tbu_slice  M6     spares-slice     23 horizontal straps, 0.288 um wide, every 5.4 um over the
                                   core width
========== ====== ================ ==========================================================

Grid layers:

* slice: M1 followpins and M2 rails, M5 and M6 straps at a 5.4 um pitch, the SRAMs' M4
  supply pins joined from M5 (``flow/tbu_slice/pdn.tcl``);
* top: the same M1, M2, M5 and M6 grid in the spine and channels, and M7 straps over the
  whole core that join every slice's M6 pins and the spine grid (``flow/tbu/pdn.tcl``).

The supply pins of both levels are those of release 1.2 and release 1.1: the slice's final DEF is
release 1.2's, and at the top the final DEF of run chain-rate has the strap count, width, pitch and
extent given above (its ``PINS`` section is run merge-grant's, byte for byte), which are those of
releases 1.3, 1.2 and 1.1.
Connect the chip's grid to every M7 strap along its length. The static IR-drop figures below come
from the release runs of run chain-rate, computed with the supply applied to each level's own
supply pins along their length (the top's M7 straps, the slice's M6 straps), at TT (0.70 V) with the
activity of the bench run ``workload``. The specification's 3% per rail is divided between the
levels because their drops add.

========== ======== ============ ===================================== ================================
level      share    worst drop   worst rail                            run
========== ======== ============ ===================================== ================================
tbu        1.0%     0.65%        ``VSS`` (``VDD`` 0.61%)               chain-rate
                                                                       (``build/signoff/tbu``)
tbu_slice  2.0%     0.54%        ``VDD`` (``VSS`` 0.51%)               spares-slice, measured in run
                                                                       chain-rate
                                                                       (``build/signoff/tbu_slice``)
sum        3.0%     1.19%
========== ======== ============ ===================================== ================================

The worst drops are 4.57 mV on ``VSS`` (0.653%) and 4.27 mV on ``VDD`` (0.610%) of the top, both
inside north-row slices (``g_slice[1]`` at (254.0, 249.7) um and ``g_slice[2]`` at (423.2, 250.1)
um; items ``ir/drop/VSS`` and ``ir/drop/VDD`` of ``build/signoff/tbu``, run chain-rate, layout
run chain-rate), and 3.76 mV on ``VDD`` (0.537%) and 3.60 mV on ``VSS`` in the slice, at a clock
leaf buffer at (105.6, 122.9) um in slice coordinates, near its north edge
(``build/signoff/tbu_slice``, run chain-rate, layout run spares-slice). Run merge-grant gave
4.59 mV (0.656%) and 4.29 mV at the top and, on the same slice layout, 3.83 mV (0.547%) and 3.67
mV in the slice, 1.20% in all: the slice's drop follows its power, which its sign-off run takes
from the unit's bench (below). Run release-1.2 gave 4.61 mV (0.659%) and 4.31 mV at the top and
3.83 mV and 3.67 mV in the slice, 1.21% in all; run release-1.1 gave 1.23%. Stepping B's figures
are under Stepping B.

These drops are estimates, since they rest on the SRAM power that the specification assumes (4 mW
for each ``fakeram_256x64`` and 6 mW for each ``fakeram7_64x256``). On the same basis the unit draws
311.22 mW at TT under the workload (figure ``power_mw`` of ``build/signoff/tbu`` in run chain-rate,
layout run chain-rate), of which each slice draws 37.54 mW (``power_mw`` of
``build/signoff/tbu_slice``, run chain-rate, layout run spares-slice), 300.31 mW for the eight
(figure ``macro_power_mw`` of ``build/signoff/tbu``), and the top's own cells 10.91 mW. Run
merge-grant gave 312.44 mW for the unit, 37.69 mW for the slice and 10.96 mW for the top's own
cells; run release-1.3 311.93 mW, 37.68 mW and 10.47 mW; run release-1.2 313.19 mW, 37.86 mW
(302.87 mW for the eight) and 10.32 mW; run release-1.1 312.1 mW and 37.7 mW. The slice's layout is
release 1.2's, byte for byte, so its figure differs from release 1.2's (0.32 mW lower) and from run
merge-grant's (0.15 mW lower) only through the activity that its sign-off run takes from the unit's
bench: the slice's clock now stops at the spine between its passes (its clock-tree power 1.93 mW,
against 2.05 mW in release 1.2 and 1.98 mW in run merge-grant), and the workload run of run
chain-rate lasts 12,101 ns against 13,661 ns in run merge-grant (figure ``workload_ns``). The top's
own cells draw 0.59 mW more than in release 1.2, with the branch gates, their enable registers, the
branch buffers and the longer delay chains of the clock trunk added (Clocks) and the merge chains'
registers added since release 1.3 (16 in run merge-grant and 346 more in run chain-rate), on a
layout of its own. The unit's figure is 1.97 mW (0.6%) below release 1.2's, 0.71 mW below release
1.3's and 1.22 mW below run merge-grant's.

Idle behaviour. While the unit idles (no pass runs, no transfer is queued or outstanding and the
core is out of reset), every clock gate of the unit is closed, and from release 1.3 each slice's
branch gate at the spine among them (Clocks): each slice's clock stops at the foot of its branch,
so that the branch wire, the slice's tree and all its registers stop, and only the top's clock
trunk and delay chains, the gates' enable registers and the top's registers on the ungated
``clk`` run (``doc/interface.rst``, Idle). A command, a core or power-on reset, or
``scan_en = 1`` opens the gates again, and nothing at the ports waits for them. A command now
reaches the slices two ``clk`` cycles after it is taken in ``clk``, one more than in release 1.2,
so that the gates open on the command itself, and the primitive port opens with it. The rule for
each gate and the reason for each of its terms are in ``doc/plan.rst``, Slice branch gates.

Idle, with every clock gate closed and only the clocks running, the unit's standard cells (the top
and all eight slices) draw 1.62% of their power under full load in the base: 2.403 mW against
148.721 mW at TT (``make measure-idle`` in run chain-rate, line ``MEASURE idle_ratio 1.62 15 PASS``,
report ``build/measure/idle/idle.rpt``), and 1.61% in stepping B: 2.402 mW against 148.788 mW
(``make measure-b``, report ``build/measure_b/idle/idle.rpt``, ``MEASURE idle_ratio 1.61 15 PASS``).
Release 1.2 gave 9.88% in both revisions, 14.572 mW against 147.483 mW (base) and 147.548 mW
(stepping B) (run release-1.2, with the same bench and the same rule for each window), so the idle
power fell to about a sixth, and the full-load power is 1.24 mW (0.84%) above release 1.2's in the
base (0.84% in stepping B), within the 1% allowed. Run merge-grant gave 1.64%, 2.433 mW against
148.464 mW in the base, and release 1.3 1.61%, 2.379 mW against 147.693 mW. The measurement runs on
the routed netlists of the base and stepping-B tops of run chain-rate (layout run chain-rate) and of
the slices of runs spares-slice and stepping-b-metal, with the extracted parasitics of their release
runs. The report counts 81 of 81 clock gates closed in the idle window: the 56 gates of the eight
slices, the 17 of the top's units (with the copies of a unit's gate in other columns of the spine)
and the eight slice branch gates (release 1.2: 73 of 73, 17 of them the top's). Idle, the eight
slices now draw their leakage alone, 0.436 mW (release 1.2: 12.607 mW, of it 4.672 mW in their clock
trees and 7.499 mW in their registers on the ungated ``clk``), and the top 1.968 mW: 1.112 mW in its
clock tree, 0.715 mW in its registers on a running clock and 0.135 mW of leakage (release 1.2: 1.965
mW; run merge-grant: 1.996 mW). The registers on a running clock in the idle window are now the
top's alone: those of the APB registers, the command and reset controllers and setup's input
register, one or two registers each of the broadcast, the write and read merges and the replay
merge, the eight enable registers of the branch gates and 19 spare flops on the ungated ``clk``
(eight in run merge-grant: each spare flop takes the clock of the register nearest to it,
``doc/plan.rst``, Spare cells). The SRAMs are left out of the ratio, and the part of it on SRAM pin
nets (3.2 mW at full load) is an estimate.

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

Inside ``tbu`` a trunk along the spine carries ``clk`` to a tap in each of the four slice columns.
From release 1.3 each tap drives each of its two slices through a clock gate of that slice's own
(``u_slice_gates.g_gate[s].u_clk_gate.u_icg``, an ``ICGx1``) at the foot of the slice's branch,
fixed beside the tap 1.5 um to the slice's side of the spine's middle line
(``flow/tbu/place_slice_gates.tcl``); the gate drives a branch buffer one row farther out
(``clk_slice_COLUMN_north`` or ``_south``, a ``BUFx12f``), which drives the branch to the slice's
clock pin, and the slice's own root gate stays behind it. Each gate's enable register
(``u_slice_gates.enable[s]``) is fixed 3 um west of its gate and clocked from a balanced leaf of the
top's tree. The gate closes while its slice has nothing to do (Idle behaviour, under Power) and
passes every edge with ``scan_en = 1``. Each tap also drives a delay chain for the spine registers
of its column, so that they are clocked with the slices' registers: the balance script
(``flow/tbu/clock_balance.tcl``) adds the gate and the branch buffer to each slice's insertion, so
the chains are longer than in release 1.2, 11 to 12 buffers a column (10 to 12 in run merge-grant)
against 9: the arrival at the slices' registers that the script aims the spine registers at (the
arrival at the slices' clock pins plus the slice's insertion, at SS) is 600.7 to 601.4 ps against
564.4 to 565.3 ps (last round of the lines ``Clock balance`` of ``4_1_cts.log`` of the base top,
runs chain-rate and release-1.2; run merge-grant: 600.5 to 601.5 ps). The insertion from the pin to
the registers, as the hand-off views give it (rising edge, zero input transition, early and late
with the 5% derates), and the minimum period that each view states, are as follows for the base and
stepping-B tops (run chain-rate, layout run chain-rate) and the slice (run spares-slice; the
stepping-B slice of run stepping-b-metal gives the same figures to the 0.01 ps, and both are release
1.2's):

============================= ========= ======================== ======================== ========================
level and layout run          clock     SS (0.63 V, 100 C)       TT (0.70 V, 25 C)        FF (0.77 V, 0 C)
============================= ========= ======================== ======================== ========================
tbu, base, chain-rate         ``clk``   618 to 679 ps, 866.2     473 to 523 ps, 627.9     388 to 438 ps, 505.6
tbu, base, chain-rate         ``pclk``  112 to 120 ps, 1013.0    88 to 95 ps, 687.0       74 to 81 ps, 512.2
tbu, B, chain-rate            ``clk``   618 to 679 ps, 866.2     473 to 523 ps, 627.9     388 to 438 ps, 505.6
tbu, B, chain-rate            ``pclk``  112 to 120 ps, 1012.8    88 to 95 ps, 686.9       75 to 81 ps, 511.9
tbu_slice, spares-slice       ``clk``   259 to 301 ps, 895.9     183 to 214 ps, 643.7     140 to 165 ps, 537.2
============================= ========= ======================== ======================== ========================

Each cell gives the insertion range and the minimum period in ps, read from the views that ``make
handoff`` wrote in run chain-rate (``build/handoff/REVISION/LEVEL/LEVEL_CORNER.lib``): the
``min_clock_tree_path`` and ``max_clock_tree_path`` rise values at zero input transition, and the
``minimum_period`` of the clock pin. The two tops' insertion ranges agree to 0.04 ps (``pclk`` at
SS: 111.92 ps in the base, 111.96 ps in stepping B; at FF 74.49 ps and 74.50 ps, which the table
rounds to 74 and 75), and their minimum periods to 0.4 ps (``clk`` at
SS: 866.18 ps in the base, 866.20 ps in stepping B); the stepping-B change adds no cell to either
clock. The insertion of ``clk`` at the top's pin is 30 ps longer at SS than release 1.2's (588 to
649 ps, 879.0 ps; TT 458 to 501 ps, FF 379 to 421 ps) and 13 to 14 ps longer than run merge-grant's
(604 to 666 ps, 874.5 ps; TT 462 to 514 ps, FF 378 to 430 ps): in run merge-grant the branch gate
and branch buffer at the foot of each slice's branch and the spine registers' longer delay chains
made it 16 to 17 ps longer than release 1.2's; the layout of run chain-rate, whose clock tree was
built anew with it, reads the rest more (what in it adds the rest has not been taken apart). It is 4 to 5 ps shorter than release 1.3's (622 to 684 ps, 862.5 ps; TT
476 to 523 ps, FF 390 to 438 ps). ``pclk``'s is 112 to 120 ps at SS against 104 to 114 ps in run
merge-grant, 103 to 111 ps in release 1.2 and 118 to 127 ps in release 1.3. The minimum period of
``clk`` at SS is 866.2 ps, 42.8 ps inside the 909 ps period, against 874.5 ps in run merge-grant and
862.5 ps in release 1.3. The views of run release-1.1
gave ``clk`` 566 to 619 ps and 881.0 ps at SS at the top, and 236 to 276 ps and 897.9 ps in the
slice; the slice's tree is one level deeper since the spares (``runs/spares-slice.rst``, Timing and
layout). The minimum periods are estimates, because they include the SRAM paths; that of ``pclk``
comes from its APB paths, whose clock is 10 ns.

The port budgets below count from the mean arrival of each clock at the unit's registers. In the
release runs of the tops in run chain-rate (``build/signoff/tbu`` and ``build/signoff/tbu_b``,
layout run chain-rate; figures ``clock_arrival_*_func_*`` of ``report.json``) that arrival is:

========= ============ ========= ========= =========
clock     revision     SS        TT        FF
========= ============ ========= ========= =========
``clk``   both         657.6 ps  510.8 ps  425.5 ps
``pclk``  both         121.1 ps  94.2 ps   79.9 ps
========= ============ ========= ========= =========

The two tops' arrivals agree to 0.01 ps for ``clk`` and to 0.03 ps for ``pclk``. Release 1.2's tops
gave 627.6, 490.8 and 411.4 ps for ``clk`` and 115.8, 92.2 and 80.0 ps for ``pclk`` (run
release-1.2), and the tops of run merge-grant 644.8, 501.0 and 417.5 ps, and 117.6, 91.7 and 78.25
ps. ``clk`` now arrives 30.0 ps later at SS than in release 1.2: the tops of run merge-grant read
17.2 ps later, because the spine registers' delay chains follow the slices' insertion, which the
branch gate and the branch buffer lengthen, and the layout of run chain-rate, whose clock tree was
built anew with it, reads 12.8 ps more, for reasons not taken apart. ``pclk`` arrives 5.3 ps later
than in release 1.2 and 3.5 ps later than in run merge-grant; its tree is built with each layout. Release 1.3's tops gave
658.9 ps for ``clk`` and 131.9 ps for ``pclk`` at SS. The tops of run release-1.1 gave 605.5, 474.4
and 398.7 ps for ``clk`` and 112.8, 88.6 and 75.9 ps for ``pclk`` (base). These are a mean over the
registers, as the sign-off command computes it for port timing, and a different measure from the
views' insertion ranges above, so the two tables are not compared. The release runs of run
chain-rate also report a clock-pin slew at TT of 27.8 ps at the top (at
``u_wr_merge.skid_payload[1][274]``, item ``clocks/slew/func/TT`` of ``build/signoff/tbu``; the same
in stepping B) and 26.3 ps in the slice (runs spares-slice and stepping-b-metal), and a clock skew
of 24.8 ps at the top (both revisions) and 15.3 ps in the slice (15.4 ps in stepping B). Run
merge-grant gave 27.5 ps of slew and 30.6 ps of skew at the top, run release-1.3 31.1 ps and 23.8
ps, run release-1.2 26.6 ps and 26.4 ps, and all three the same slice figures; run release-1.1 26.6
ps and 26.8 ps at the top, and 26.8 ps and 24.6 ps in the slice.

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

All three are asynchronous, active low, and enter their domains through two-stage synchronizers
placed beside their pins. Drive them from any source; the clock of the domain must run while a reset
is low. The bound of one core period on ``por_n`` and ``rst_n`` (Port budgets) holds with +141.1 ps
and +140.4 ps at SS in the base top, into the first stages of their synchronizers, and with +169.8
ps and +169.4 ps into the test-mode bypass gates that the raw ports also drive, and with 0.3 to 0.4
ps more on each in the stepping-B top (release runs ``build/signoff/tbu`` and
``build/signoff/tbu_b`` of run chain-rate, path group ``path delay``; layout run chain-rate, with
those gates beside their ports as since release 1.2): see Timing and sign-off. Run merge-grant read
+151.9 ps and +152.0 ps, and +184.6 ps and +184.6 ps; release 1.3 +138.0 ps and +137.8 ps, and
+169.8 ps and +169.6 ps; release 1.2 +173.5 ps and +173.7 ps, and +202.0 ps and +202.1 ps.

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
``16s + 15``     (``s`` = 0 to 7)                chains 0 to 14, 410 for its  chain-rate
                                                 chain 15                     (``make measure-scan``,
                                                                              ``make measure-scan-top``)
128 to 141       top                  ``clk``    483 each                     chain-rate
                                                                              (``make measure-scan-top``)
142              top                  ``clk``    482                          chain-rate
143              top                  ``pclk``   254                          chain-rate
================ ==================== ========== ============================ ============================

These are the chains of both revisions: stepping B's change took only spare flops that were already
on their chains (under Stepping B). The top's chain lengths are those that the placement log of run
chain-rate gives (``3_1_place_gp_skip_io.log`` of the base top) and that the shift below traced. A
slice holds 6,740 flops (6,655 registers of its logic and 85 spare flops) and the top 7,498 (7,399
and 99 spare flops), so the unit holds 61,418. The top of run merge-grant held 7,053 registers, 25
more than release 1.2's: the eight enable registers of the slices' branch gates, one more stage of
the command's path to the slices (Idle behaviour, under Power) and the 16 ``served`` registers of
the two merge chains (one for each slice in the write merge and in the read merge). The top of run
chain-rate holds 346 more, in the merge chains, whose stages decide a cycle ahead who fills their
heads, and in the write and read merges, whose outputs now hold two skid entries
(``rtl/top/merge_chain.sv``, ``rtl/top/wr_merge.sv``, ``rtl/top/rd_merge.sv``). They lengthen chains
128 to 141 from 459 flops in release 1.2 (460 in run merge-grant) to 483 and chain 142 from 447
(458) to 482, and chain 143 is as in release 1.2. All 144 chains were shifted in simulation through
the top's final netlist with each slice instance as the slice's final netlist (``make
measure-scan-top`` in run chain-rate, on the base top, and, in ``make measure-b``, on the stepping-B
top; reports ``build/measure/scan/top/scan_top.rpt`` and ``build/measure_b/scan/top/scan_top.rpt``,
``MEASURE scan_top 483 500 PASS`` for both; ``doc/verification.rst``, Scan shift), and the pattern
of each arrived at its scan output after its traced length, with its traced polarity. All 7,498
flops of the top and all 6,740 of the slice lie on chains, each chain has the flops of one clock,
and chains 0 to 127 hold no flop of the top. Each scan flop drives its successor from ``QN``, so a
chain with an odd number of flops inverts: chains 128 to 141 (483 flops) invert, and no other chain
of the unit does. Chains 128 to 142 inverted in release 1.2 (459 and 447 flops), chains 128 to 141
in release 1.3 (459 flops, with chain 142 at 456), and none in run merge-grant (460 and 458 flops),
so scan patterns of release 1.2, release 1.3 and run merge-grant do not apply to chains 128 to 142.
The longest chain, 483 flops, is within the 500 that the specification allows. The chains of run
release-1.1 were shorter (416 and 415 flops in the slice, 452 and 446 at the top) and only chain 15
of each slice inverted, so scan patterns of release 1.1 do not apply.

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
``build/stepping_b/slice/tbu_slice.def`` and ``build/stepping_b/slice/tbu_slice.gds`` by default)
and the stepping-B top's own layout (``HANDOFF_B_TOP_ODB``, ``HANDOFF_B_TOP_DEF`` and
``HANDOFF_B_TOP_GDS``: ``build/stepping_b/top/eco/tbu.odb``, ``build/stepping_b/top/tbu.def`` and
``build/stepping_b/top/tbu.gds``), not the base top's; the top's parasitics come from the stepping-B
top's sign-off run (``build/signoff/tbu_b``) where its report names the same DEF. Each top's layout
is read with its own revision's slice abstract, and the make fails if that abstract's pins or size
differ from the ones the top was routed to. It also fails, naming each variable, while an input is
missing. After writing each top's abstract it compares the abstract's signal pins with the pin table
``flow/tbu/pins.csv`` and fails, removing the abstract, on any difference
(``build/handoff/REVISION/work/tbu/top_pins.log``). ``flow/handoff.mk`` names the runs that
``build/handoff/MANIFEST.txt`` gives for each input: spares-slice for the base slice,
stepping-b-metal for the stepping-B slice, and chain-rate for both tops, as the table at the top
of this page gives. Both tops were placed and routed against the base slice's
abstract (``build/tbu_slice/views/tbu_slice.lef``), whose pins and size are the stepping-B slice's
(1,108 pins and the size compared, 0 differ, in both revisions of run chain-rate:
``build/handoff/REVISION/work/tbu/pins.log``).

In run chain-rate, ``make handoff`` wrote all 48 files of both revisions from a clean checkout of
commit 7da00e5, each SPEF from the release run of its level and revision
(``build/handoff/MANIFEST.txt``). The slices' abstracts are written from final DEFs that are release
1.2's, byte for byte, and are the same files, byte for byte, as those of run merge-grant; of the two
revisions' slice views, the abstracts differ in one obstruction (under Stepping B), and the timing
views give the same clock insertion and minimum periods. The two tops' abstracts are the same file,
byte for byte, and have release 1.2's pins (Pins).

Timing and sign-off
-------------------

These are the sign-off command's figures from each level's release run in run chain-rate (a
whole sign-off run with the release bars, ``signoff run ... --release``), from fresh extraction
with 5% OCV, and the project's flat timing check across the two levels. SRAM paths are timed on
their derated typical view, so any of these figures that rests on an SRAM path is an estimate.

============== =============== ============ ================ ======================= ===========================
level          setup at SS     hold at FF   clock slew, TT   verdict                 layout run
============== =============== ============ ================ ======================= ===========================
tbu_slice      +31.6 ps        +11.2 ps     26.3 ps          SIGNOFF PASS            spares-slice
tbu            +27.7 ps        +12.0 ps     27.8 ps          SIGNOFF PASS            chain-rate
both levels,   +31.6 ps        +11.2 ps     --               pass (project check,    chain-rate and
flat                                                         not a sign-off)         spares-slice
tbu_slice,     +31.3 ps        +11.2 ps     26.3 ps          SIGNOFF PASS            stepping-b-metal
stepping B
tbu,           +28.1 ps        +12.0 ps     27.8 ps          SIGNOFF PASS            chain-rate,
stepping B                                                                           stepping-B ECO
both levels,   +31.3 ps        +11.2 ps     --               pass (project check,    chain-rate (stepping
flat,                                                        not a sign-off)         B) and stepping-b-metal
stepping B
============== =============== ============ ================ ======================= ===========================

The flat rows give the worst paths between registers; the flat check's port paths are below.

The slices' figures are release 1.2's, as their layouts are: +31.6 ps of setup in the base slice
and +31.3 ps in stepping B, on the path from the broadcast FIFO into the walker
(``u_bc_fifo.entry[0][155]`` to ``u_walker.value[2][19]``), and +11.2 ps of hold in both (item
``slack/setup/func/SS`` and figures ``hold_slack_ns`` of ``build/signoff/tbu_slice`` and
``build/signoff/tbu_slice_b``, run chain-rate). Run release-1.1 gave +42.2 ps of setup in the
slice: its clock tree is one level deeper since the spares (``runs/spares-slice.rst``, Timing and
layout).

Release 1.2's top signed off at +4.6 ps of setup on the AXI read-data input ``m_axi_rdata[115]``
into ``u_rd_merge.r_beat[115]``, where the flow's final repair read +21.6 ps. Run top-setup-gap
(``runs/top-setup-gap.rst``) found the difference on that path to be sign-off's extraction of the
long input wires (up to 16.5 ps worse than the flow's) and its pick of the port budgets' reference
register (up to 5 ps), and since release 1.3 the top's final repair keeps 35 ps of setup margin and
12 ps of hold margin (``flow/tbu/config.mk``). On the top of run chain-rate the repair's rounds
ended short of that setup target, at +27.4 ps (``5_2_route.log``), and sign-off reads 0.3 ps more.
The base top's worst setup path at SS is an AXI input, ``m_axi_wready`` into
``u_wr_merge.skid_count[1]`` (the count of the write output's skid entries), +27.7 ps (item
``slack/setup/func/SS`` of ``build/signoff/tbu``, run chain-rate), and the next are
``m_axi_arready`` into ``u_rd_merge.arid[1]``, +29.4 ps, and AXI read-data inputs into
``u_rd_merge.r_beat`` (``m_axi_rdata[168]`` +29.4 ps, ``m_axi_rdata[89]`` +29.5 ps;
``timing/func/SS/setup.rpt``). The top of run merge-grant read +32.2 ps, on ``m_axi_arready`` into
``u_rd_merge.araddr[6]``, and release 1.3's +35.9 ps, on ``m_axi_arready`` into
``u_rd_merge.araddr[4]``. The stepping-B top reads +28.1 ps on the same path
(``build/signoff/tbu_b``); its constraints pick another reference register for the port budgets
than the base's (``u_wr_merge.skid_payload[0][135]`` against
``u_setup.stage2_p_high[0][8]``, ``reference`` rows of ``timing/func/SS/sta.tsv``).

The base top's worst hold path at FF is between registers of the write merge,
``u_wr_merge.wdata[18]`` into the scan input of ``u_wr_merge.wdata[7]``, +12.0 ps (item
``slack/hold/func/FF`` of ``build/signoff/tbu``, run chain-rate; the same path is the worst in mode
``shift``), and the next are scan inputs of the write merge too (``u_wr_merge.wdata[107]`` into
``u_wr_merge.wdata[106]`` +12.6 ps, ``u_wr_merge.wdata[43]`` into ``u_wr_merge.wdata[158]`` +13.1
ps; ``timing/func/FF/hold.rpt``). The worst input path for hold is an AXI read-data input,
``m_axi_rdata[174]`` into ``u_rd_merge.r_beat[174]``, +14.0 ps (``timing/func/FF/sta.tsv``). The top
of run merge-grant read +11.6 ps on the read-data input ``m_axi_rdata[132]`` and +14.5 ps between
registers. In release 1.2 the tops' worst hold path was between registers of the write merge, +11.5
ps, and their worst input for hold ``m_axi_awready``, +22.0 ps; release 1.3's top read +5.3 ps on
``m_axi_rdata[228]``. The stepping-B top reads the same, +12.0 ps on the same path and +14.0 ps on
the same input. The flow's own reading after its final repair, with its 12 ps hold margin, was +12.1
ps (``5_2_route.log``): sign-off reads 0.1 ps less.

The slices' branch gates add paths of their own to the top, all timed in its sign-off run
(``timing/func/SS`` and ``timing/func/FF`` of ``build/signoff/tbu``, run chain-rate): the worst
path into an enable register at SS, from ``cmd_done`` of ``g_slice[7]`` into
``u_slice_gates.enable[7]``, reads +69.3 ps of setup, and the register-to-gate paths into the
gates' enable pins +304.4 ps at worst; at FF the worst hold into an enable register is +93.0 ps,
into a gate's enable pin +230.0 ps, and into an enable register's scan input +24.4 ps. The top of
run merge-grant read +93.8 ps, +268.4 ps, +72.9 ps, +230.2 ps and +23.6 ps.

The core resets' bound of one core period from the port (``set_max_delay -ignore_clock_latency 909``
in ``constraints/tbu_func.sdc``) has the margin of a register path: ``por_n`` into the first stage
of its synchronizer reads +141.1 ps at SS and ``rst_n`` into its own +140.4 ps, and the raw ports
into the test-mode bypass gates of their synchronizers (``_32470_``, ``_49913_``) +169.8 ps and
+169.4 ps in the base top, and 0.3 to 0.4 ps more on each in the stepping-B top (+141.5 ps, +140.8
ps, +170.2 ps and +169.7 ps; path group ``path delay`` of ``timing/func/SS/setup.rpt`` in
``build/signoff/tbu`` and ``build/signoff/tbu_b``, run chain-rate). Run merge-grant read +151.9 ps,
+152.0 ps, +184.6 ps and +184.6 ps, release 1.3 +138.0 ps, +137.8 ps, +169.8 ps and +169.6 ps, and
release 1.2 +173.5 ps, +173.7 ps, +202.0 ps and +202.1 ps. The bound counts from the clock arrival
at the port budgets' reference register, as every input of ``clk`` does, and the mean arrival of
``clk`` at SS is 30.0 ps later than in release 1.2 (Clocks), so most of the 32 to 33 ps lost since
release 1.2 comes from the longer clock tree. Since section Run reset-gates of
``runs/spares-top.rst``, ``flow/tbu/place_syncs.tcl`` fixes each bypass gate beside its port and
the first stage of its synchronizer (at x = 2.754 um in the placement log of run chain-rate,
``3_3_place_gp.log``), so the raw port's wire is short and the long wire is on the register side,
which has the whole period.

The base top's release run passed 30 checks, none open; ``frozen`` (in the base), ``antenna``,
``rebuilt`` and ``faults`` had nothing to judge, and ``record`` compared the run's figures with
those that its recording run had just written (17 of 17 items passed). The stepping-B top's release
run passed 31 checks, ``frozen`` and ``levels`` among them, and its ``record`` 18 of 18 items;
``antenna``, ``rebuilt`` and ``faults`` had nothing to judge. The slices' release runs passed 29
(base) and 30 (stepping B, ``frozen`` too) checks. ``electrical`` is among those passed: no pin
exceeds the slew or capacitance limit at any corner in either mode (worst slew 0.263 ns at SS, at
``rebuffer3330/A``, against 0.32 ns, and worst capacitance 6.51 fF at FF, at ``rebuffer22584/Y``,
against 23.0 fF, in the base top; the same in the stepping-B top; items ``electrical/*`` of
``build/signoff/tbu`` and ``build/signoff/tbu_b``, run chain-rate).

The flat check (``make measure-flat``, ``make measure-b``) reads both release runs of a revision,
with the slice's parasitics added to the top's in each slice instance (0 of 383,608 drivers with a
load are bare in the base and in stepping B, against the check's limit of one in a hundred; 9,979
drivers in the base and 9,747 in stepping B have no load, among them the open outputs of spare gates
and tie cells, and are counted apart), and times mode ``func`` (setup at SS, hold at SS and FF) and
mode ``shift`` (hold at SS and FF, +11.2 ps at FF in both revisions) between registers of both
levels (run chain-rate, reports ``build/measure/flat/flat.rpt`` and
``build/measure_b/flat/flat.rpt``). Its worst setup path between registers is inside a slice, the
slice's own worst path (``u_bc_fifo.entry[0][155]`` into ``u_walker.value[2][19]`` of
``g_slice[2]``, +31.6 ps in the base and +31.3 ps in stepping B); release 1.2's
was at the top (``u_setup.stage3_c[0][6]`` into ``u_setup.record_data[99]``, +30.0 ps). Its worst
hold path at FF is inside a slice, as in release 1.2, ``u_wq.tail_addr[2][9]`` into the scan input
of ``u_wq.tail_addr[2][5]`` of ``g_slice[3]`` (+11.2 ps in both revisions).

The check also judges the top's port paths, each against its budget. The SDC counts the budgets from
the mean clock arrival at the registers, and a flat reading would take that mean over the slices'
registers too, so the check holds the clock out of the slices while it reads the SDC: the ports then
count from the top's registers and their mean (657.5 ps at SS and 425.6 ps at FF over the top's
7,244 registers of ``clk`` in the base; its own release run gives 657.6 ps and 425.5 ps). In run
chain-rate the port paths read +27.6 ps of setup at SS in the base, on the input ``m_axi_wready``
into ``u_wr_merge.skid_count[1]`` (+27.7 ps in the top's own run); the worst output path,
``m_axi_wdata[85]`` from ``u_wr_merge.wdata[85]``, reads +27.8 ps, which the top's own run reads at
+97.5 ps (its worst output path, item ``slack/output_setup/func/SS``). Hold at FF reads +14.3 ps
(``m_axi_rdata[174]`` into ``u_rd_merge.r_beat[174]``, +14.0 ps in the top's own run) and +28.5 ps
at SS, and the core resets' bound +141.2 ps (``rst_n``). Stepping B reads the same to 0.1 ps, and
its flat check picks the same reference register as the base's (full paths in
``build/measure/flat/func.rpt`` and ``build/measure_b/flat/func.rpt``). Run merge-grant read +20.4
ps of setup (on the output ``m_axi_arvalid``), +11.9 ps of hold at FF and +151.4 ps on the resets'
bound (on ``por_n``). Release 1.3 read +34.9 ps of
setup (on ``m_axi_arready``), +4.6 ps of hold at FF and +137.1 ps on the resets' bound (on
``rst_n``). Release 1.2 read +5.0 ps of setup, +18.7 ps of hold at FF and +174.0 ps on the resets'
bound. Release 1.1's first version of the check took the mean over both levels and showed -2.8 ps of
hold on the input ``m_axi_wready`` (run flat-ports, ``runs/flat-ports.rst``). A timer that keeps one
set of parasitics for each corner replaces the top's with each slice's: an earlier version of the
check, timed so, read a hold miss of 8.4 ps at FF with most drivers bare
(``runs/fourth-layouts.rst``, section Flat timing). Read your own flat timing the same way, check
the annotation, and count the port budgets from the top's registers alone, as the hand-off SDC does
with its resolved reference pins.

Stepping B
----------

Stepping B changes one rule of the function: a primitive whose ``discard`` flag is set never
updates a tile's occluder (``doc/plan.rst``, section Stepping B). Since release 1.2 it is made at
both levels as a change in metal alone, each on a copy of the routed base layout: the slice by
``flow/stepping_b/eco.tcl`` (run stepping-b-metal, ``runs/stepping-b-eco.rst``, section Run
stepping-b-metal) and the top by ``flow/stepping_b/top_eco.tcl`` (``runs/spares-top.rst``, section
Stepping-B top; applied to the base top of run chain-rate). Its top holds the
stepping-B slice and the same slice branch gates as the base top, and its own logic differs from
the base top's only in the revision field of the ``ID`` register. The hand-off views of stepping B
are written from these two layouts.

For the integrator:

* Nothing changes at the pins of ``tbu`` or of ``tbu_slice``, and no cell of either level is added,
  removed, resized or moved; fill stays in place, and only wires and vias change. The slice's change
  maps its 12 flops and 33 gates onto spare cells of the routed base slice near their loads, each
  flop onto a reserved spare flop on its partner's clock, and routes the touched nets again: its
  release run in run chain-rate counts 0 cells added, removed, resized or moved and 86 nets
  rerouted (``eco_cells`` 0, at most 300), as in release 1.2. The top's change moves the read gates
  of bits 0 and 1 of ``ID`` to the other tie cell of their pair and routes the rewired nets and the
  nets that cross the shape that the stepping-B slice's abstract adds in each slice instance: its
  release run in run chain-rate counts 0 cells added, removed, resized or moved and 32 nets
  rerouted (figures ``cells_*`` and ``nets_rerouted`` of ``build/signoff/tbu_b``; ``eco_cells`` 0,
  at most 0; the ECO's own log, ``build/stepping_b/top/eco/eco.log``, routed 30 nets again, the 4
  rewired nets and 26 that cross the new shapes; run merge-grant: 26 nets, release 1.3: 29, release
  1.2: 28). At both levels base layers, outline, pins, pin
  order and the clock tree are those of the base (sign-off check ``frozen`` against the base level's
  final DEF: 0 changes in each of the five, run chain-rate), and so are the slice placements, the
  slice branch gates and the port budgets given above.
* ``ID`` reads ``0x7B1A0001`` in the base and ``0x7B1A0002`` in stepping B. Bits 31:16 hold the
  part, ``0x7B1A`` in both, and bits 15:0 the revision. Software matches the part field and reads
  the revision field (``doc/interface.rst``, section Revisions), and on the base it must keep
  visibility off for draws that may discard. The bench reads each value through its top's final
  netlist (sign-off check ``gatesim`` of ``build/signoff/tbu`` and ``build/signoff/tbu_b``, run
  chain-rate).
* The revision field is metal-programmable in both tops: each bit of ``ID[15:0]`` has a tie-high and
  a tie-low cell of its own, side by side, and is wired to one of them (Later changes in metal,
  below). Stepping B's field differs from the base's in bits 0 and 1.
* The slice's abstract keeps every pin and the outline and gains one obstruction on M5, x 1.728 to
  1.752 um and y 0 to 1 um in slice coordinates: the new wire that leaves the ``bc_data[289]`` pin
  into the slice, which the base leaves unread. It is the only difference between the two revisions'
  ``tbu_slice.lef`` of run chain-rate, written from the slices' final DEFs of release 1.2. The top
  drives that pin in both revisions (``doc/interface.rst``, section Revisions), and the base top
  already times it against the slice's 364 ps input budget (``constraints/tbu_func.sdc``), so that
  the stepping-B top needs no sizing: the bound reads +59.3 ps at SS in the stepping-B top's release
  run with the stepping-B slice's views (+112.6 ps in the base top; worst of the eight slice pins in
  ``timing/func/SS`` of ``build/signoff/tbu_b`` and ``build/signoff/tbu``, run chain-rate; run
  merge-grant: +83.9 ps and +121.6 ps; release 1.3: +80.9 ps and +99.6 ps; release 1.2: +65.3 ps and
  +91.4 ps). In the flat check of stepping B the path is the worst setup path through a slice
  boundary, +33.1 ps from ``u_bcast.group_data[0][289]`` to the output of ``hold22109``, the last
  buffer before the ``bc_data[289]`` pin of ``g_slice[5]``, where the check ends it
  (``build/measure_b/flat/flat.rpt`` and ``func.rpt``, run chain-rate); the flat check of run
  merge-grant did not list it among the five worst, which read +33.0 to +44.9 ps, and release 1.2's
  read it at +1.2 ps, ending it at the output of the last buffer before the slice pin too.
* The scan chains are those of the base, with the same lengths, order and polarity: every flop that
  the change took was a spare flop on its chain already and keeps its place. Shift patterns
  therefore apply to both revisions, but the taken flops and gates capture the stepping-B logic, so
  capture patterns of the base do not apply to stepping B.
* Take the views of stepping B from ``make handoff-b``, which writes them from the stepping-B top's
  own layout and the stepping-B slice's.

Figures of the stepping-B slice (run stepping-b-metal, release run ``build/signoff/tbu_slice_b``
of run chain-rate, SIGNOFF PASS with 30 checks passed, among them ``frozen``, ``equiv``, ``rtl``
and ``record``), beside the base slice's (run spares-slice, release run ``build/signoff/tbu_slice``
of run chain-rate, SIGNOFF PASS with 29 checks passed):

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
power at TT under the workload (estimate)        37.54 mW       37.51 mW
static drop at TT, worst rail (estimate)         0.54% ``VDD``  0.54% ``VDD``
                                                 (``VSS``       (``VSS``
                                                 0.51%)         0.52%)
router violations, DRC, LVS                      0, pass, pass  0, pass, pass
================================================ ============== ==============

The registers of the logic are the synthesis netlist's (figure ``registers``); the twelve that
stepping B adds are twelve of the base's 85 spare flops, so the flops on the chains stay 6,740.
Run merge-grant gave the same figures for the same two slice layouts, but for the power (37.69 mW
and 37.66 mW) and the drop (0.55% ``VDD`` in both, ``VSS`` 0.52% and 0.53%), which follow the
activity that the slices' sign-off runs take from the unit's bench (Power). The slices of run
release-1.1 gave 6,655 and 6,667 registers, 38,897 and 38,942 placed cells
(45 cells added by the ECO of that release), +42.2 ps of setup and +10.6 ps of hold in both
revisions.

Figures of the two tops in their release runs of run chain-rate: the stepping-B top (the stepping-B
ECO on the base top of run chain-rate, ``build/signoff/tbu_b``, SIGNOFF PASS with 31 checks passed,
among them ``frozen``, ``equiv``, ``rtl`` and ``record``) beside the base top (run chain-rate,
``build/signoff/tbu``, SIGNOFF PASS with 30 checks passed):

================================================ ============== ==============
figure                                           base           stepping B
================================================ ============== ==============
``ID``                                           ``0x7B1A0001`` ``0x7B1A0002``
registers of the logic                           7,399          7,399
flops on the scan chains (spares among them)     7,498 (99)     7,498 (99)
placed cells                                     46,678         46,678
spare cells left free (tie cells among them)     1,584          1,584
cells added, resized and moved by the ECO        --             0, 0, 0 (0 in
                                                                ``eco_cells``,
                                                                at most 0)
nets rerouted                                    --             32
setup slack at SS                                +27.7 ps       +28.1 ps
hold slack at FF                                 +12.0 ps       +12.0 ps
clock-pin slew at TT, clock skew                 27.8, 24.8 ps  27.8, 24.8 ps
mean ``clk`` arrival at SS, TT, FF               657.6, 510.8,  657.6, 510.8,
                                                 425.5 ps       425.5 ps
mean ``pclk`` arrival at SS, TT, FF              121.1, 94.2,   121.1, 94.2,
                                                 79.93 ps       79.95 ps
power at TT under the workload (estimate)        311.22 mW      310.89 mW
static drop at TT, worst rail (estimate)         0.65% ``VSS``  0.65% ``VSS``
                                                 (``VDD``       (``VDD``
                                                 0.61%)         0.61%)
router violations, DRC, LVS                      0, pass, pass  0, pass, pass
================================================ ============== ==============

The stepping-B levels' drops sum to 1.19% of the 3.0% (0.652% and 0.539%), as the base's do (0.653%
and 0.537%). The hand-off views of stepping B (run chain-rate) give the stepping-B slice's ``clk``
pin the insertion ranges and minimum periods of the base slice in the table under Clocks, to the
0.01 ps; the stepping-B top's rows are in that table. The stepping-B top of run merge-grant gave
+32.2 ps of setup, +11.6 ps of hold and 312.16 mW, that of run release-1.3
+34.5 ps of setup, +5.3 ps of hold and 311.71 mW, that of run release-1.2 +4.6 ps, +11.5 ps and
312.91 mW, and that of run release-1.1, made by an ECO that
added seven cells and resized five, +11.9 ps, +11.0 ps and 311.85 mW.

Each slice's chains in stepping B, as ``make measure-b`` traced them through a netlist written
from ``build/stepping_b/slice/tbu_slice.def`` and shifted them (run chain-rate, report
``build/measure_b/scan/scan.rpt``):

============ ========== ============= =================================================
slice chain  flops      polarity      change from the base
============ ========== ============= =================================================
0 to 14      422 each   not inverting none
15           410        not inverting none
============ ========== ============= =================================================

All 6,740 flops of the slice lie on its chains, and the unit holds 61,418 flops in stepping B, as in
the base. The top's chains are those of the base top: the top's change took no flop. All 144 chains
of the stepping-B top were also shifted through its netlist with each slice instance as the
stepping-B slice's netlist (the scan part of ``make measure-b``, run chain-rate, report
``build/measure_b/scan/top/scan_top.rpt``). Each pattern arrived after its traced length with its
traced polarity, and the longest chain is 483 flops, at the top. In run release-1.1, stepping B
added seven flops to slice chain 2 and five to chain 0, and made both inverting.

Known limits
------------

* Run chain-rate: after ``signoff lock`` passed, each level of each revision gave SIGNOFF PASS in
  its release run from a clean checkout of commit 7da00e5, every measurement of ``make measure`` and
  ``make measure-b`` passed (``MEASURE`` lines of ``vt``, ``scan``, ``scan_top``, ``xprop``,
  ``idle_ratio`` and ``flat``), and ``make equiv-slice-final`` proved the routed base slice equal to
  the RTL (EQUIVALENT).
* The core resets' bound has the margin of a register path: +141.1 ps (``por_n``) and +140.4 ps
  (``rst_n``) at SS in the base top of run chain-rate (0.4 ps more in the stepping-B top), against
  +151.9 ps and +152.0 ps in run merge-grant and +173.5 ps and +173.7 ps in release 1.2: the mean
  clock arrival that the budgets count from is 30.0 ps later at SS than in release 1.2 (Clocks;
  Timing and sign-off).
* The tops' setup margin at SS is +27.7 ps in the base and +28.1 ps in stepping B (run chain-rate),
  on the AXI input ``m_axi_wready`` into ``u_wr_merge.skid_count[1]``, against +32.2 ps in run
  merge-grant, +35.9 ps in release 1.3 and +4.6 ps in release 1.2: the final repair aims at 35 ps of
  margin for what sign-off's extraction and its pick of the budgets' reference register add on the
  long input wires (``runs/top-setup-gap.rst``), and on this layout its rounds ended at +27.4 ps,
  short of that target (``5_2_route.log``). The tops' hold margin at FF is +12.0 ps in both
  revisions, between registers of the write merge (``u_wr_merge.wdata[18]`` into the scan input of
  ``u_wr_merge.wdata[7]``), against +11.6 ps on an AXI read-data input in run merge-grant, +5.3 ps
  in release 1.3 and +11.5 ps between registers in release 1.2. The slice's margins are release
  1.2's: +31.6 ps of setup (+31.3 ps in stepping B) and +11.2 ps of hold, on a clock tree one level
  deeper than release 1.1's since the spares (``runs/spares-slice.rst``).
* The slice's sign-off power figure is 37.54 mW (37.51 mW in stepping B; run chain-rate) against
  37.69 mW (37.66 mW) in run merge-grant and 37.86 mW (37.83 mW) in release 1.2, with the same
  layout: the slice's sign-off run takes its activity from the unit's bench, in which the slice's
  clock now stops at the spine between its passes and whose workload run is shorter in run
  chain-rate (Power).
* The SRAMs are the platform's ``fakeram_256x64`` and ``fakeram7_64x256``. Their Liberty views have
  a typical corner only, so the constraints derate their cell delays by 10% (0.90 early, 1.10 late)
  at every corner. Every timing figure on an SRAM path, the power and the IR drop are estimates.
  Their GDS cells are empty, and the simulation models are the project's own (``rtl/macro``).
  Replace each with the real SRAM of the same pins before tape-out.
* ASAP7's extraction rules hold one RC model, so the SS, TT and FF SPEF files are one extraction.
  There is no maximum-RC or minimum-RC file.
* The Liberty views cover mode ``func`` only. The top's view leaves out path exceptions with
  ``-through`` or ``-to``, so it may be tighter than the block on those paths.
* The scan shift simulation is zero-delay. It shows each chain's order, polarity and clock, and the
  timing of mode ``shift`` rests on the sign-off command's timing checks.
* The top is not release 1.2's: it holds the slices' branch gates of release 1.3 and the merge
  chains of run chain-rate, whose stages decide a cycle ahead who fills their heads, with two skid
  entries at the write and read outputs, and it was placed and routed again (run chain-rate), on
  release 1.2's slices. Its outline, slice placements, supply pins and signal pins are release 1.2's
  (1,449 signal pins compared with the pin table, 0 differ; see Pins), so a chip floorplanned with
  release 1.2's abstract keeps its floorplan. But the clock tree is longer (Clocks: ``clk`` at the
  top 618 to 679 ps at SS in run chain-rate against 604 to 666 ps in run merge-grant and 588 to 649
  ps in release 1.2; 622 to 684 ps in release 1.3), the margins differ, chains 128 to 141 of the top
  hold 483 flops each and invert and chain 142 holds 482 and does not, and a command reaches the
  slices one ``clk`` cycle later than in release 1.2 (Idle behaviour, under Power): a chip timed
  with the views of release 1.2, release 1.3 or run merge-grant must be timed again with these, and
  scan patterns of release 1.2, release 1.3 and run merge-grant do not apply to chains 128 to 142.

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
(``u_apb_regs.u_rev_ties.g_bit[i].u_tie_high`` and ``u_tie_low``), each pair side by side beside the
read gate of its bit, fixed in the spine band at x 317.0 to 330.8 um and y 136.9 to 150.7 um
(origins of the 32 cells in the final DEFs of both tops of run chain-rate, layout run chain-rate;
the top of run merge-grant had them at x 315.5 to 330.5 um and y 137.4 to 151.2 um, release 1.3's
top at x 302.1 to 319.7 um and y 172.3 to 180.9 um, and release 1.2's at x
317.1 to 331.3 um and y 137.7 to 149.0 um). A later stepping sets its revision by moving each
changed bit's read gate input to the other cell of its pair, as stepping B does for bits 0 and 1;
its patch sets the wrapper's ``REVISION`` parameter, so that its synthesis, which the sign-off
command compares with the layout, reads the same cells.

A change in the slice changes its GDS and may change its abstract (a new wire at a pin, as
stepping B's at ``bc_data[289]``) and its timing views, so the top's wires are checked against
the new abstract's shapes (``flow/stepping_b/abstract_conflicts.py``) and routed clear of them,
and the top is timed again with the new views. The base top times ``bc_data[289]``, which the
base slice does not read, against the slice's input budget for the broadcast, so that stepping
B needs no sizing at the top; a later change that makes another unread slice input live needs
the same at the top beforehand.
