Top with spare cells and the tie-cell revision field
=====================================================

Run spares-top builds the base top of release 1.2 on the base slice of run spares-slice, and
the stepping-B top from it as a change in metal alone. It was made in a working checkout
(``make layout-top`` and ``make layout-top-b`` on ``main`` at commit fe1a04c's sources, build
folder ``build/``); the slice that it reads was built again in the same make and is the same DEF,
byte for byte, as run spares-slice's. Slack is at SS for setup and at FF for hold.

What changed at the top
-----------------------

===================================== ==========================================================
change                                script
===================================== ==========================================================
revision field from 16 tie pairs      ``flow/common/floorplan_pre.tcl`` sets the 32 tie cells
                                      of ``u_apb_regs.u_rev_ties`` and their nets
                                      ``dont_touch`` before the floorplan's dead-logic removal
                                      and tie-fanout repair; ``flow/tbu/place_rev_ties.tcl``
                                      fixes each bit's pair side by side beside the read gate
                                      of its used net, after the first global placement
spare cells in the spine band         ``flow/tbu/spare_grid.tcl`` finds the band between the
                                      two rows of slices from the slice instances and cuts it
                                      into tiles; ``flow/common/spare_cells.tcl`` places one
                                      group a tile (the slice's script, with the top's grid)
``bc_data[289]`` timed at the base    ``constraints/tbu_func.sdc``: an output delay on the
top                                   eight slice pins of bit 289 that leaves the broadcast the
                                      slice's input budget of 364 ps from the mean clock arrival
placed-design check                   ``scripts/check_floorplan.tcl`` counts the 16 pairs and
                                      their spacing and finds no spare outside the spine band;
                                      ``tests/cases/rev_tie_apart`` and
                                      ``tests/cases/spare_in_channel`` fail it
stepping-B top                        ``flow/stepping_b/top_eco.tcl`` moves the read gates of
                                      bits 0 and 1 to the other tie cell of their pair and
                                      routes the rewired nets and the nets that cross the
                                      shapes that the stepping-B slice's abstract adds
===================================== ==========================================================

Figures
-------

=================================== ===================================================================
figure                              value
=================================== ===================================================================
spine band                          x 4.03 to 673.20 um, y 128.68 to 188.68 um (between the slice
                                    rows, less the 4 um die-edge margin)
spare groups                        99: 33 x 3 tiles of 20.3 x 20.0 um, none in a channel between
                                    slices or the die-edge margin (``check-floorplan``)
spare cells                         1,584: 198 each of NAND2, NOR2 and INV; 99 each of AND2, OR2,
                                    AOI21, OAI21, AO21, AO32, OA22, BUF, scan flop and tie-low cell
spare flops by clock                39 ``u_wr_merge`` gate, 25 ``u_setup`` gate, 12 ``u_rp_merge``
                                    gate, 10 ``u_rd_merge`` gate, 7 ``u_bcast`` gate, 6 ``clk``
spare area                          166.0 um2: 2.8% of the routed top's 5,887.5 um2 of cells
                                    (3.7% at placement)
share of cells                      3.7% of the routed top's 42,728 cells
utilization                         78.4% (cells and slices over the core; 78.3% without the
                                    spares)
die                                 677.12 x 317.37 um, 214,896 um2, as release 1.1
revision field                      16 pairs, each pair's cells 0.22 um apart, 0.10 to 0.20 um
                                    from its read gate (placement log)
routed, flow                        setup +21.9 ps, hold +11.9 ps (``make report-route-top``)
scan                                7,127 scan flops at the top
=================================== ===================================================================

Sign-off checks
---------------

``signoff run signoff/tbu.toml --only timing,logic -j 4 --out build/signoff/tbu.partial``:
``size``, ``structure``, ``equiv``, ``rtl``, ``crossings``, ``parasitics``, ``electrical``,
``slack`` and ``corners`` pass. The worst setup paths:

=============== ================================================ ==========
path group      worst path                                       slack (SS)
=============== ================================================ ==========
path delay      ``por_n`` to ``_30424_/A3``                      +0.2 ps
path delay      ``rst_n`` to ``_46240_/A3``                      +9.7 ps
``clk``         ``m_axi_rdata[4]`` to ``u_rd_merge.r_beat[4]``   +11.3 ps
``pclk``        ``apb_paddr[6]``                                 +4,161.7 ps
=============== ================================================ ==========

Hold at FF is +11.9 ps (``u_wr_merge.u_chain.stage_payload[3][139]`` to ``[102]``).

The two path-delay paths are the core resets' bound of one period from the port
(``set_max_delay -ignore_clock_latency 909``; the port's input delay counts from the clock
arrival at the SDC's reference register pin, which stands for the mean arrival at the top's
registers: 666 ps at SS in this path, with the 5% late derate, where the sign-off run's
``clock_arrival_clk_func_SS`` gives a mean of 622.1 ps). Each ends on an input of the test-mode
bypass of its reset synchronizer (``_30424_`` is ``test_mode & por_n | !test_mode & ...``),
which the placer put at x = 383 um in the middle of the spine, beside the reset logic that it
feeds, 383 um from the port on the west edge. In mode ``func`` ``test_mode`` is 0, so the raw
port reaches no register through it, and the sign-off command ends the path at that input. In
release 1.1 the same bound had +134.8 ps, with the same gate (``_30437_`` there) at x = 167 um,
127 ps from the port; the flow's own report of this layout reads it above +21.9 ps, so its
repair did not take it up. It passes, but with almost no margin. The gate's place follows the
reset logic that it feeds, which the spares and the new slice's views moved; a later release
can fix it beside its synchronizer's last stage before the second global placement, as
``flow/tbu/place_syncs.tcl`` fixes the first stages beside their ports, so that the raw port's
wire is short and the long wire is on the register-to-register side, which has the whole
period. This was not tried in this run; run reset-gates (below) did it.

Stepping-B top
--------------

``make final-top-b`` on this base top and the stepping-B slice of run stepping-b-metal
(``build/stepping_b/top/eco/eco.log``):

* bit 0: ``_30465_/A`` moved from ``g_bit[0].u_tie_high`` to ``g_bit[0].u_tie_low``; bit 1:
  ``_30480_/A`` from ``g_bit[1].u_tie_low`` to ``g_bit[1].u_tie_high``; 4 nets rewired;
* 8 shapes of the stepping-B slice's abstract held clear, 22 nets that cross them routed again,
  26 nets in all;
* 0 cells added, removed, resized or moved; the detailed router ends with 0 violations;
* ``bc_data[289]`` at the slices, timed with the stepping-B slice's views: setup +8.7 ps, hold
  +55.8 ps; the read data of bits 1:0 of ``ID``: setup +4,160.6 ps, hold +58.3 ps.

The AXI read-data inputs
------------------------

Release 1.1's worst setup path was ``m_axi_rdata[255]`` into ``u_rd_merge.r_beat[255]``
(+11.8 ps). A trial on a top built by this run's scripts with the release-1.1 slice's views, before the
new slice existed, read where the top places these registers: ``r_beat``, ``r_id`` and ``b_id`` sit 100
to 240 um west of their east-edge pins (``r_beat[255]`` 170 um, 36 fF of wire and two
``BUFx2``, 160 ps of slew at D), and their clock arrives near the mean (+15 ps at SS). The
trial fixed all 262 of them beside their pins before the second global placement:

=========== ====================== ======================
stage       release-1.1 placement  registers at the pins
=========== ====================== ======================
placed      +110 ps                +298 ps
clock tree  +58.7 ps               +21.9 ps
routed      +24.9 ps               -13.9 ps
=========== ====================== ======================

The budget counts from the mean clock arrival, so a port path gets no common-path credit: the
early and late spread of the top's 590 ps insertion delay (about 14%) leaves these paths 150 to
280 ps at SS, and hold at FF then needs 50 to 66 ps of delay. With the registers at the pins,
hold repair added 7 to 8 ``BUFx2`` a path and overshot (median hold slack at FF 41 ps), which
cost setup; release 1.1's long wires give the same hold delay more cheaply. The placement is not
a fault of the scripts, and it was left as it is: this run's worst ``clk`` path is
``m_axi_rdata[4]`` at +11.3 ps.

Run reset-gates: the bypass gates beside their ports
----------------------------------------------------

After run release-1.2's first clean sign-off, the fix proposed above was made in the scripts
(commit 955249b) and the base top built again in a working copy of the same build folder, from
the placement on (``make place-top cts-top route-top final-top``, eight threads as in ``make
layout-top``), then the stepping-B top (``make final-top-b``):

* ``flow/tbu/place_syncs.tcl`` fixes, besides each reset port's first synchronizer stage, every
  other cell that the raw port drives, on the same row beside it: ``_30424_`` (AO32, ``por_n``)
  and ``_46240_`` (AO32, ``rst_n``) at x = 2.754 um, and the inverter ``_46388_`` of
  ``presetn`` beside its stage under the central channel. It fails if a port drives more than
  two such cells. The gate's output then crosses the spine on the synchronizer's side, which has
  the whole period from the last stage.
* The bypass gates' new places move the registers of the spare cells' trial placement, and a
  grid group at (318.3, 178.2) um then took its flop's clock from its nearest register, an APB
  register on ``pclk``. The placed-design check fails on that (``spare_g81_flop_0/CLK comes from
  port pclk, not the clk port or a clock gate``), as the plan's rule for spare flops wants
  (``doc/plan.rst``, Spare cells: a clock gate's output or ``clk``); the top's configuration had
  said otherwise. ``flow/common/spare_cells.tcl`` now takes, where ``SPARE_CLOCK_PORT`` is set
  (``clk`` at the top), the clock of the nearest register on the core clock only. The slice does
  not set it, and its final DEF is unchanged byte for byte.

The sign-off command's ``slack`` check alone (``signoff run signoff/tbu.toml --only slack``) on
the new base top:

==================================== ============================= =============================
figure                               run spares-top                run reset-gates
==================================== ============================= =============================
core resets' bound, ``por_n``        +0.2 ps                       +173.5 ps
core resets' bound, ``rst_n``        +9.7 ps                       +173.7 ps
setup at SS, worst                   +0.2 ps (``por_n``)           +4.6 ps (``m_axi_rdata[115]``)
worst ``clk`` path at SS             +11.3 ps (``m_axi_rdata[4]``) +4.6 ps (``m_axi_rdata[115]``)
hold at FF                           +11.9 ps                      +11.5 ps
flow's routed setup / hold           +21.9 / +11.9 ps              +21.6 / +12.1 ps
placed-design check                  pass                          pass
stepping-B top's ECO                 0 cells, 26 nets              0 cells, 28 nets
==================================== ============================= =============================

The bound now has the margin of any register path. The worst path of the top is again an AXI
read-data input, whose slack moves with the placement between +4.6 and +15.4 ps (+15.4 ps on a
first build with the bypass gates alone, which the placed-design check failed as above); the
cause is the port budget read above, not the scripts. Run release-1.2 signs off this top.

Run release-1.2 built this top again from the sources of commit c1414db, in a clean clone
(``runs/release-1.2.rst``). Its routing log gives +21.6 ps of setup and +12.1 ps of hold after
the last repair round, and its whole sign-off run +4.6 ps of setup on ``m_axi_rdata[115]`` and
+11.5 ps of hold, as the trial above. Its routed database, read by ``make report-route-top`` on a
copy, holds 42,721 cells of 5,877.3 um2 (utilization 78.4%) and 7,127 scan flops. Its spare
flops take their clocks as the rule above says: 37 on ``u_wr_merge``'s gate, 19 on
``u_setup``'s, 16 on ``u_rp_merge``'s, 12 on ``u_rd_merge``'s, 9 on ``u_bcast``'s and 6 on
``clk`` (placement log), none on ``pclk``. Its sign-off figures are in ``runs/release-1.2.rst``.
