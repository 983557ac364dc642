Stepping-B ECO on the routed slice
==================================

Stepping B stops a primitive that the shader may discard from updating the occluder depth. The
change is made on the routed base slice (``build/tbu_slice/results/asap7/tbu_slice/base/5_route.odb``)
by ``make eco-slice-b``, without a new placement of the base. The base layout and its files stay
as they are.

How the change is made
----------------------

=================================== ==========================================================
step                                script and output
=================================== ==========================================================
synthesis of the patched RTL        ``make synth-slice-b``: the base's synthesis script and
                                    settings on ``build/stepping_b/src``, giving
                                    ``build/stepping_b/synth/tbu_slice.v``
check of the change                 ``flow/stepping_b/check_change.tcl`` holds
                                    ``flow/stepping_b/change.tcl`` to that netlist
ECO on the routed slice             ``flow/stepping_b/eco.tcl``, giving
                                    ``build/stepping_b/eco/tbu_slice.odb``
final DEF and GDS                   ``build/stepping_b/slice/tbu_slice.def`` and ``.gds``, by
                                    the base's final-DEF script and the flow's GDS merge
slice views                         LEF and Liberty at SS, TT and FF in
                                    ``build/stepping_b/slice``, one corner a session, from
                                    constraints without port drivers
reserves after the change           ``build/stepping_b/eco/reserves.txt``
stepping-B top                      ``make final-top-b``: the base top's final DEF, and its
                                    GDS merged again with the stepping-B slice's GDS
=================================== ==========================================================

The discard flag travels beside the depth-test flag through every stage, so the change is
described at register level in ``change.tcl``: each new register copies the next-state logic of
the depth-test register of its stage, and the occluder update reads the depth-test flag of the
update stage only where the discard flag is clear. The check requires that the registers that
the new netlist adds are exactly the twelve of ``change.tcl``, that each reads what its
depth-test partner reads with discard registers (and the port's bit 289 for bit 288) in place
of depth-test ones, and that the update stage's discard flag reaches the same 24 register inputs
(the occluder bits of ``u_zstate.write_state``) as its depth-test flag.

The ECO script then works on the routed database:

1. It opens incremental global routing and takes the fill out.
2. It adds each new register with its partner's cell (``SDFHx1``, the scan flop that the base's
   swap gives), clock net and scan-enable net.
3. It copies every gate whose fan-in reaches a depth-test register or port bit, reading the
   copies of its inputs; gates that do not reach them (enables, selects and their buffer
   trees) are shared. Hold buffers on the partner's path are copied with it.
4. It inserts an ``OR2`` and an inverter at the one functional load of
   ``u_zstate.update_depth_test``, so that the occluder compare sees the flag only where
   ``update_discard`` is clear. The scan path from that flop is left as it was.
5. It joins each new register to its partner's scan chain right after the partner.
6. It legalises the new cells with every other cell locked, gives each cell its own status
   back, and puts back every fill cell that no new cell covers.
7. It moves each new register to the nearest leaf of its partner's clock gate (or port) that
   has fewer sinks than the tree's fullest leaf. No clock buffer is added.
8. It destroys the wires of the touched nets, closes incremental global routing, routes in
   detail, checks antennas, fills the gaps and extracts.

Registers were named by the patched RTL's synthesis
---------------------------------------------------

The patch as first committed declared ``discard`` as the last member of the walker's queue entry, which
is its least significant bit. Synthesis names bits of a packed entry by position, so every
queue bit of the base moves up by one in the new netlist: the base's ``u_walker.queue[i][0]``
(depth test) is ``u_walker.queue[i][1]`` there, and the discard bit takes ``[0]``. Two runs
showed the cost:

========================================== ==========================================================
run                                        result
========================================== ==========================================================
equivalence of the base DEF against the    373 of 6,662 registers' next states differ, the 280 queue
new netlist (``--only equiv``)             bits among them, and 30 state-bank inputs, since
                                           registers are paired by name
``--only frozen`` on a copy of the base    69 cells moved and 54 clock-tree changes for one queue
with queue entry 0 renamed to the new      entry; for all four the 300-cell bound is exceeded by
names                                      renaming alone
========================================== ==========================================================

With the patch as first committed, ``make eco-slice-b`` therefore stopped at the check of the
change::

   FAIL u_walker.queue[0][70]$_DFFE_PP_ reads as u_walker.queue[0][0]$_DFFE_PP_ does, with
        discard for depth test (164 sources, lacks {u_walker.discard$_DFFE_PP_})
   FAIL u_zstate.capture_discard$_DFF_P_ reads as u_zstate.capture_depth_test$_DFF_P_ does ...
   Error: check_change.tcl, 156 Change check: 5 failed

The patch now declares ``discard`` as the first member of the queue entry (commit 27fe7d0), which
keeps every existing bit in place and gives the discard bit the name ``u_walker.queue[i][70]``.
A build with a copy of the patch changed so, under ``build/stepping_b/probe``, came first; the
figures below are those of ``make stepping-b-src eco-slice-b final-top-b`` with the committed
patch.

Run stepping-b-eco
------------------

With the committed patch every step ran. The whole sign-off run
(``signoff run signoff/tbu_slice_b.toml --record``, ``build/signoff/tbu_slice_b``) gave
SIGNOFF PASS: 29 checks passed, among them ``frozen`` (outline, pins, pin order and clock tree
unchanged but for the twelve listed flops), ``equiv`` against the new synthesis, ``rtl`` against
the patched RTL, ``goals`` (``eco_cells = cells_added + cells_moved`` = 45, at most 300), DRC and
LVS::

   figures: ... cell_area_um2=5511.6 power_mw=37.698 setup_slack_ns=0.042248
            hold_slack_ns=0.010612 eco_cells=45
   SIGNOFF PASS tbu_slice_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Before that, the build under ``build/stepping_b/probe`` was judged by the sign-off command
(``--only frozen,equiv,rtl,slack,electrical,parasitics,placement,routing,goals``, in
``build/signoff/tbu_slice_b.eco_probe2``, all nine pass) and run whole on it
(``build/signoff/tbu_slice_b.msb``); ``power`` and ``ir`` of that run could not start, because the
configuration then named the base's workload run, and passed once the workload was named as the
stepping-B bench runs it (``build/signoff/tbu_slice_b.power_probe``).

=========================================== ================ ================
figure                                      base             stepping B
=========================================== ================ ================
registers                                   6,655            6,667
placed cells                                38,897           38,942
cells added (sign-off ``cells_added``)      --               45
cells moved, removed, resized               --               0, 0, 0
``cells_added + cells_moved`` (goal 300)    --               45
nets rerouted (sign-off ``nets_rerouted``)  --               108
setup slack at SS, slice                    +42.2 ps         +42.2 ps
setup slack at SS, occluder bits            +142.6 ps        +142.6 ps
setup slack at SS, new registers            --               +118.9 ps
hold slack at FF, slice                     +10.6 ps         +10.6 ps
hold slack at FF, new scan joins            --               +15.4 ps
clock slew at TT, skew                      26.8 ps, 24.6 ps 26.8 ps, 24.6 ps
router violations, DRC, LVS                 0, pass, pass    0, pass, pass
DRC markers of rules that stock blocks      17,333           17,339
break (not judged)
utilization                                 51.9%            51.9%
power at TT, static drop                    37.72 mW, 0.57%  37.70 mW, 0.58%
longest scan chain                          416              423
=========================================== ================ ================

Slack is the sign-off command's, from its own extraction; the base column is the slice's sign-off
run (``build/signoff/tbu_slice``), the stepping-B column the run ``build/signoff/tbu_slice_b``
(power, drop, cells and nets) and the probe build (the slack of the new registers and scan joins,
from its ECO log). The 45 cells are the 12 flops, 31 copied gates (12 inverters,
9 ``AO32``, 3 ``AO21``, an ``OA331``, an ``OA22`` and 5 buffers, four of them the input and hold
buffers of bit 289) and the ``OR2`` and inverter of the gated flag. No timing repair was needed,
so none was made. The occluder bits keep their slack because the flags reach the select early;
the compare of the 24-bit depths sets it. The new flops joined six existing leaves, which carry
21 to 30 sinks afterwards (at most 46 on one leaf). Legalisation moved a new cell by at most
1.1 um, 69 fill cells gave way, and 71 fill cells filled the gaps; the sign-off figures do not
count fill.

The abstract keeps every pin and the outline; it gains one obstruction, the new wire that leaves
the ``bc_data[289]`` pin on M5 into the slice. The stepping-B top's DEF is the base top's, and
only its GDS is merged again with the stepping-B slice's.

The detailed router started from 36 violations (33 of them metal spacing on M2) and ended at 0 in
four passes, and no antenna violation was found. The whole ECO script took 10 s of wall time on
4 threads, and ``make eco-slice-b``, with the check, final DEF, GDS, three views and the
reserves, about a minute. The stepping-B top's GDS took 25 s.

Failed attempts
---------------

============================================= ===============================================
attempt                                       diagnosis and fix
============================================= ===============================================
equivalence and frozen runs above             the first patch renamed the queue bits; the
                                              change check now stops the ECO on it
first ECO run                                 its base slack report read an empty list; fixed
whole sign-off run of the first result        ``parasitics`` failed on 35 nets: the new
(``build/signoff/tbu_slice_b.msb``, first)    registers were named without the escapes that
                                              the database gives the others, so the DEF's
                                              readers took their brackets for bus indices
                                              and their pins found no parasitics; the ECO
                                              now escapes them. The same run failed
                                              ``bench`` and the checks that run the bench,
                                              because its design description lacked
                                              ``+stepping=B``; it now takes the project's
first GDS merge                               the flow's merge writes its log into a folder
                                              that a fresh work folder lacks; made first
floorplan check on the routed result          the base check script reads wire shapes, which
                                              the routed database does not give; the
                                              reserves script reads the chains instead
slack after routing                           extraction without ``-for_timing`` left timing
                                              on the estimates; fixed
``power`` and ``ir`` of the whole run         the workload named the base's bench run, which
                                              the stepping-B description renames
                                              ``test=workload,stepping=B``; renamed
``--only frozen`` on the stepping-B top       refused: its start is the final layout itself;
                                              the table is left out
============================================= ===============================================

Open
----

The stepping-B top has no ``[frozen]`` table, since the frozen check refuses a start that is the
final layout itself; its DEF is a copy of the base top's, and only its GDS is merged again.
``make check-top-b-frozen`` (within ``make final-top-b``) now compares that DEF with the base
top's byte for byte in its place; run release-1.0 tried the frozen check once more, with the
same refusal, and signed off and released the stepping-B top (``runs/release-1.0.rst``).

Run stepping-b-metal: the change in metal alone
-----------------------------------------------

The base slice now carries spare cells (``flow/common/spare_cells.tcl``), and ``make eco-slice-b``
makes the same logical change without adding a cell: ``flow/stepping_b/eco.tcl`` maps it onto
free spares of the routed base and only reconnects and routes nets. The base was the routed
slice with spare cells of commit c7d8b0f (1,123 spare cells besides the tie cells, 85 spare
flops, among the gates 162 ``INV``, 81 ``BUF``, 85 ``AO32``, 75 ``AO21``, 73 ``OR2``, 73
``OA22`` and 6 ``OA331``), copied whole into ``build/tbu_slice``; the figures below are that
build's, in ``build/stepping_b``.

The script works in four steps:

1. It derives the change at gate level from the base netlist exactly as the release-1.1 script
   did (``change.tcl``'s register pairs, the copied next-state logic, the gated flag): 12
   registers, 31 copied gates (13 inverters with the gated flag's, 9 ``AO32``, 3 ``AO21``, an
   ``OA331``, an ``OA22`` and 5 buffers, here the input buffer and four hold buffers of bit 289)
   and the gated flag's ``OR2`` and inverter.
2. Each register takes a free spare flop whose clock net comes, through the tree's buffers,
   from its partner's clock gate or from the ``clk`` port: the reserved flops
   (``spare_rsv_<clock>_<n>``) first, the registers of one clock taking those with the least
   total distance to their partners; other spare flops on that clock only where the reserved
   are too few. After the rewiring the script reads each taken flop's clock again and stops if
   its root differs from its partner's.
3. Each gate, once its loads have their places, takes the free spare of its function (the
   master's name without drive strength and threshold; buffers and hold buffers are one
   class) that adds the least wire: the sum, over its nets, of the distance to the nearest
   other cell of the net.
4. Each taken spare loses ``dont_touch`` and leaves its group's tie-low net, which stays
   ``dont_touch`` for the others; a taken flop keeps its ``QN`` net, which leads to the next
   scan input, so it keeps its place in its chain. The touched nets' wires are destroyed and
   routed again by incremental global routing and the detailed router, which cures antenna
   violations with metal alone (``-bridge_antennas``). The script then proves that every cell
   of the base, fill among them, has its name, master, place, orientation and status, and
   reports setup at SS and hold at FF at the changed endpoints (the new registers' and the 24
   occluder bits' ``D``) and, in the shift mode, at the scan inputs of and after the taken
   flops.

The map (``build/stepping_b/eco/eco.txt``; distance from the partner's centre for a flop, to
its loads and from the gate that it copies for a gate):

==================================== ====================== ======= ========================================
register                             spare flop             um      clock leaf (root); the partner's leaf
==================================== ====================== ======= ========================================
``bc_data_q[289]``                   ``spare_rsv_clk_0``    3.9     ``clknet_leaf_0_clk`` (``clk``);
                                                                    ``clknet_leaf_1_clk``
``u_bc_fifo.entry[0][265]``          ``spare_rsv_fifo_0``   0.5     ``clknet_leaf_11__07300_``
                                                                    (``u_fifo_gate.u_icg``); the same
``u_bc_fifo.entry[1][265]``          ``spare_rsv_fifo_1``   1.4     ``clknet_leaf_10__07300_``
                                                                    (``u_fifo_gate.u_icg``);
                                                                    ``clknet_leaf_9__07300_``
``u_bc_fifo.entry[2][265]``          ``spare_rsv_fifo_2``   1.6     ``clknet_leaf_9__07300_``
                                                                    (``u_fifo_gate.u_icg``); the same
``u_bc_fifo.entry[3][265]``          ``spare_rsv_fifo_3``   1.8     ``clknet_leaf_9__07300_``
                                                                    (``u_fifo_gate.u_icg``); the same
``u_walker.discard``                 ``spare_rsv_walker_4`` 1.7     ``clknet_leaf_0__07299_``
                                                                    (``u_walker_gate.u_icg``); the same
``u_walker.queue[0][70]``            ``spare_rsv_walker_0`` 3.9     ``clknet_leaf_1__07299_``
                                                                    (``u_walker_gate.u_icg``); the same
``u_walker.queue[1][70]``            ``spare_rsv_walker_2`` 3.6     the same
``u_walker.queue[2][70]``            ``spare_rsv_walker_1`` 4.4     the same
``u_walker.queue[3][70]``            ``spare_rsv_walker_3`` 4.2     the same
``u_zstate.capture_discard``         ``spare_rsv_tile_0``   3.2     ``clknet_leaf_0__07298_``
                                                                    (``u_tile_gate.u_icg``); the same
``u_zstate.update_discard``          ``spare_rsv_tile_1``   1.5     the same
==================================== ====================== ======= ========================================

==================== ======== ========================= ========== ============
gate copied          function spare                     to loads   from the copy
==================== ======== ========================= ========== ============
``input193``         BUF      ``spare_port0_buf_0``     1.0        6.6
``hold6888``         BUF      ``spare_port0_buf_4``     0.4        3.5
``hold6889``         BUF      ``spare_port0_buf_1``     1.1        4.4
``hold6890``         BUF      ``spare_port0_buf_5``     0.3        3.7
``hold9310``         BUF      ``spare_port0_buf_2``     0.3        4.4
``_39409_``          INV      ``spare_port0_inv_1``     1.8        3.8
``_39407_``          INV      ``spare_fifo1_inv_1``     0.4        2.9
``_39410_``          AO32     ``spare_fifo1_ao32_0``    0.3        4.7
``_39411_``          AO21     ``spare_fifo1_ao21_1``    4.3        3.5
``_39408_``          INV      ``spare_g22_inv_0``       0.6        2.6
``_40421_``          AO32     ``spare_fifo0_ao32_0``    7.2        3.7
``_40422_``          AO21     ``spare_g22_ao21_0``      2.3        2.7
``_40420_``          INV      ``spare_fifo0_inv_4``     0.3        2.2
``_40858_``          AO32     ``spare_fifo0_ao32_2``    0.9        2.3
``_40859_``          AO21     ``spare_fifo0_ao21_1``    2.2        1.7
``_40857_``          INV      ``spare_fifo0_inv_2``     0.6        3.4
``_41174_``          AO32     ``spare_fifo0_ao32_1``    2.0        3.5
``_36681_``          INV      ``spare_fifo1_inv_4``     1.2        8.1
``_54824_``          AO32     ``spare_fifo1_ao32_2``    1.6        3.8
``_36682_``          INV      ``spare_walker0_inv_3``   0.4        4.3
``_36683_``          AO32     ``spare_walker0_ao32_2``  2.9        4.3
``_37795_``          INV      ``spare_walker1_inv_3``   1.3        4.8
``_37796_``          AO32     ``spare_walker1_ao32_2``  0.6        2.7
``_37942_``          INV      ``spare_walker1_inv_0``   1.6        5.5
``_37943_``          AO32     ``spare_walker1_ao32_0``  2.1        3.5
``_38084_``          INV      ``spare_walker1_inv_2``   0.4        5.6
``_38085_``          AO32     ``spare_walker1_ao32_1``  0.6        4.9
``_55017_``          OA22     ``spare_walker1_oa22_0``  0.8        5.2
``_55018_``          OA331    ``spare_walker1_oa331_0`` 4.3        4.3
``_55019_``          INV      ``spare_zstate0_inv_1``   1.4        2.6
``_54912_``          INV      ``spare_zstate0_inv_0``   1.7        1.9
gated flag, inverter INV      ``spare_zstate0_inv_2``   0.3        4.3
gated flag, OR       OR2      ``spare_zstate0_or2_0``   4.1        4.1
==================== ======== ========================= ========== ============

No gate is more than 7.2 um from its loads (a 60 um detour costs about 10 ps), so the change
costs little time:

============================================ ================================================
figure                                       stepping B in metal alone
============================================ ================================================
spares taken; cells added, removed, moved,   45; 0, 0, 0, 0 (sign-off ``frozen``:
resized                                      ``base_layers``, ``pins``, ``pin_order``,
                                             ``outline`` and ``clock_tree`` 0 changes)
nets routed again                            85 in the script, 86 by sign-off's count
detailed route                               11 violations, then 0 and 0; 0 antenna
                                             violations
setup at SS, new registers                   +113.4 ps (``spare_rsv_fifo_1``), the port's
                                             bit 289 +246.2 ps
setup at SS, occluder bits                   +266.6 ps (``u_zstate.write_state[22]``)
hold at FF, changed endpoints                +26.1 ps (``spare_rsv_fifo_3``)
hold at FF, the 24 scan inputs of and after  +16.2 ps (``spare_rsv_fifo_0/SI``, shift mode)
the taken flops
slice, sign-off ``slack``                    setup +31.3 ps at SS, hold +11.2 ps at FF
``eco_cells`` (goal at most 300)             0
run time of the script                       9 s on 4 threads
============================================ ================================================

The slack of the new registers and scan inputs is the script's, on its own extraction
(``build/stepping_b/eco/eco.log``, paths in ``changed_setup_ss.rpt`` and
``changed_hold_ff.rpt``); the slice's is the sign-off command's. ``signoff run
signoff/tbu_slice_b.toml --only frozen,equiv,rtl,timing,structure,goals -j 4 --out
build/signoff/tbu_slice_b.metal`` passed ``structure``, ``frozen``, ``equiv`` (6,734
registers' next states and 6,667 clocks, the twelve taken spare flops paired with their
registers of the new synthesis by function), ``rtl`` (6,592 of 6,746 next states by proof;
154 points of ``u_replay_reader.pending`` rest on random cycles, as 155 did in release 1.1),
``parasitics``, ``electrical``, ``slack``, ``corners``, ``exceptions``, ``clocks``,
``constrained`` and ``sdc``; ``goals`` could not judge ``die_area_um2``, which that selection
does not measure, and passed whole with ``placement`` beside it (``--only
frozen,placement,goals``, ``build/signoff/tbu_slice_b.metal_goals``: die 20,109 um2,
``eco_cells`` 0). ``[frozen]`` lists no exception. ``--only gatesim -j 2``
(``build/signoff/tbu_slice_b.metal_gatesim``, 694 s) passed the bench's twelve runs on the
synthesised and on the final netlist from three random starts and from all ones, the discard
run (``+test=depth_off,discard +stepping=B``) among them.

The reserves read on the changed slice (``build/stepping_b/eco/reserves.txt``, on the
platform's extraction, as the rule reads them) hold for the occluder bits (+266.6 ps), density,
clock leaves and scan chains (longest 422), but the bypass loop's state word, bits 24 and up of
``u_zstate.write_state``, which the change does not reach, reads +38.3 ps at SS against the
40 ps that the specification asks of the base (``doc/plan.rst``, Stepping B, Reserves of the
base slice); the base slice reads the same on that extraction. ``make eco-slice-b`` therefore
ends with that check's failure after every other product is made. Read with the parasitics of
the sign-off run above (``build/signoff/tbu_slice_b.metal/parasitics/SS.spef``), every reserve
holds: state word +43.1 ps, occluder bits +271.6 ps, as the base reads with its own sign-off
parasitics (``runs/spares-slice.rst``). The platform's extraction is about 4 to 5 ps more
pessimistic here than the sign-off command's (slice setup +27.2 against +31.3 ps).

The script was first run on a copy of the release-1.1 base, which has no spares: the map finds
no spare flop on any of the four clocks and no spare gate of any function, lists the 45 that it
lacks and stops before it changes anything.
