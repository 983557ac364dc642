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
