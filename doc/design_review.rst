Design review
=============

The plan of the tile binning unit was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below is a case that failed on the plan as it stood, the
fix that the specification now holds, and the bench run that covers it. Bench runs are named by
their ``+test=`` argument in ``designs/tbu.json``. A row is closed when its run exists and passes.
The status column gives the result of ``signoff run signoff/tbu.toml --only design,bench`` at the
commit that last changed this file.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 12 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - A thin triangle with a 5 x 4 tile box touches one tile in each of the 8 slices, but slices
       0 and 4 get four candidates each. At one candidate a cycle binning drops to one primitive
       per four cycles.
     - serious
     - The walker tests two consecutive candidates a cycle.
     - ``workload``
     - passes
   * - R2
     - Back-to-back primitives on one tile: the second reads the old offset and count while only
       the depth is forwarded, so its entry overwrites the first.
     - serious
     - The whole state word, slot record and line are forwarded; offset and stride are computed
       after the select.
     - ``bypass``
     - passes
   * - R3
     - Tiles 5 and 69 share combiner slot 5, and evicting tile 5's line needs a line address and a
       delta base that no memory holds. A sequential delta chain cannot be decoded at one entry a
       cycle.
     - serious
     - Slot records in the second wide SRAM; every line decodes on its own (first entry
       absolute); evicted lines written whole and padded.
     - ``bypass``, ``replay_latency``
     - passes
   * - R4
     - A read returns after the read-merge gate has closed, because the gate followed a valid seen
       one cycle earlier. The beat is lost and the pass hangs.
     - serious
     - R and B capture are gated by outstanding-read and outstanding-write counters.
     - ``axi_delay``
     - passes
   * - R5
     - Flush hands a line to AW/W and reports done before B; the visibility pass then reads the
       old line.
     - serious
     - A pass ends only with zero outstanding reads and writes; visibility and replay start
       only after every B.
     - ``axi_delay`` (stale-read memory model)
     - passes
   * - R6
     - The replay buffer has one port and R is never stalled, so a 3-line list delays the first
       record to cycle 12.
     - serious
     - Write-through from the slice input register into the decoder's line register; 9-cycle
       pipeline for any list length.
     - ``replay_latency``
     - passes
   * - R7
     - A unit whose clock gate is closed at reset never sees the synchronous reset, and the top's
       ports open while slices are still in reset.
     - serious
     - Gate enables ORed with the registered reset and reset to 1; ports open after every slice
       reports ``reset_done``.
     - ``por`` (random start state)
     - passes
   * - R8
     - Core reset while the L2 holds WREADY low after accepting an AW: the W beat is lost and every
       later write pairs with the wrong address.
     - serious
     - AXI drain before the internal reset.
     - ``core_reset``
     - passes
   * - R9
     - Toggle crossings with one-sided resets give a spurious replay, a spurious interrupt, a stale
       status, or a lost command.
     - serious
     - Each reset synchronized into the other domain; receivers reload while either side is in
       reset; command writes wait for the acknowledge; busy set at the write.
     - ``reset_sweep``, ``apb_reset``
     - passes
   * - R10
     - Three multipliers give one primitive per two cycles, so time lost to a credit stall is
       never made up.
     - minor
     - Six multipliers; setup accepts one primitive a cycle.
     - ``stall``
     - passes

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 12 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - No register has an asynchronous reset, so at power-on a random outstanding-read count
       never drains and the core stays in reset for good.
     - serious
     - Port ``por_n`` clears the AXI port unconditionally; a ``rst_n`` request is latched until
       the drain and the internal reset have finished.
     - ``por``, ``reset_sweep``
     - passes
   * - S2
     - An opaque background drawn with the depth test off becomes the occluder, and an overlay
       with the test off is culled.
     - serious
     - The occluder is updated only with ``depth_test = 1``; a primitive without the depth test
       gets ``qz = 0``.
     - ``depth_off``
     - passes
   * - S3
     - A thin triangle with a 4 x 5 tile box has three candidates in one local column, which
       horizontal pairs take in three cycles.
     - serious
     - Candidates are paired in row-major order, so a pair may span two rows.
     - ``workload``
     - passes
   * - S4
     - The state's list offset does not follow an eviction, so a later line overwrites an evicted
       one.
     - serious
     - The slot record is read with the state; a new line starts at ``ceil(offset / 32)``.
     - ``bypass``
     - passes
   * - S5
     - ``busy`` stays set after a core reset alone and is lost after an APB reset alone.
     - serious
     - ``busy`` is cleared while the core is in reset and reloaded from the core's pass-active
       level when ``presetn`` ends.
     - ``apb_reset``, ``core_reset``
     - passes
   * - S6
     - Nothing says when the bin pass ends, so a pause in the stream either ends it early or a
       driver waits for ever.
     - serious
     - The primitive record has a ``last`` flag (with ``null`` for an empty record); bin ends
       when that record has passed every slice and all writes have returned.
     - ``frame`` (2,000-cycle pause)
     - passes

Stepping B review
-----------------

Stepping B (specification, section Stepping B) changes the architecture. Its cases were worked
step by step through the specification and the patched RTL, and each row names the run that
covers it. Rows marked "holds" are cases that were worked and found correct. This pass was not
made by reviewers independent of the stepping's testbench and model. Runs are those of
``designs/tbu_b.json`` (the patched copy, ``+stepping=B``), and every one of them also passes on
the base design with the base's expected results. The status is that of ``make bench-b`` and of
``signoff ... --only design,bench`` with the stepping-B design files at the commit that last
changed this section.

Rows B11 to B14 come from a second review of stepping B by reading, after release 1.0: of the
change, its run records, the stepping-B sign-off configurations and the planned change of
``ID``. It corrected B9 and B10. Where the run or test that closes one of these rows has not yet
been made, its status says so and names the command that makes it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 12 8

   * - id
     - case
     - severity
     - fix or reason
     - covered by
     - status
   * - B1
     - The first estimate took the flag through one tile register. The walker holds accepted
       tiles in a four-entry queue: a discard cover for tile 5 waits in the queue while the
       walker's record register already holds the next record, an occluder without discard. A
       flag taken from that register gates the wrong primitive.
     - serious
     - A flag bit in each queue entry, then in capture and update: six flops in the RTL.
     - ``discard``: a fault that holds the bit of any one queue entry at 0 or at 1 fails it
     - passes
   * - B2
     - The base netlist has none of the flag's first registers: synthesis removes
       ``bc_data_q[289]``, the four FIFO bits and the walker's ``discard`` register, since
       nothing reads them. Stepping B makes them live, so the netlist gains twelve flops, not
       six, with five new sinks on the walker gate and four on the FIFO gate, more than a clock
       leaf with room for three sinks can take.
     - serious
     - No RTL change. The ECO places the twelve flops at leaves with room, the walker's five and
       the FIFO's four spread over more than one leaf, and counts them in its cell budget: 12
       flops and 33 gates, 45 cells added and none moved (run stepping-b-eco,
       ``runs/stepping-b-eco.rst``); the new flops joined six leaves that carry 21 to 30 sinks
       afterwards.
     - slice synthesis of both revisions in run release-1.0, 6,655 and 6,667 flops (sign-off
       figure ``registers``, specification section Stepping B); sign-off ``frozen`` and
       ``goals`` of ``signoff/tbu_slice_b.toml``
     - passes
   * - B3
     - Occluder (``zmax`` 0x500000) then discard cover (0x100000) on one tile, two cycles apart:
       the discard cover captures the forwarded state word and must leave the occluder at
       0x500000. In the other order, the occluder must see the cleared occluder that the discard
       cover left. Four cycles apart, the second reads the bank in the cycle after the first
       wrote it.
     - holds
     - The flag travels with its own tile; the forward carries the written state word.
     - ``discard`` (spacings of 2, 4 and 6 cycles and gaps of 4 to 8 on both banks, measured by
       ``scripts/tile_spacing.sh``)
     - passes
   * - B4
     - A discard cover on a truncated tile is dropped for overflow; stepping B leaves its
       occluder, the base sets it. No output shows the difference, since every entry of a
       truncated tile is visible.
     - holds
     - The rule is the same for dropped entries; the occluder of a truncated tile is not
       observable.
     - ``discard`` (truncated tile), ``bypass`` (overflow)
     - passes
   * - B5
     - Occluder with the depth test off, then a discard cover with the depth test on: the base
       sets the occluder from the discard cover, stepping B leaves it cleared and every entry of
       the tile stays visible. A discard cover with the depth test off changes nothing in either
       revision.
     - holds
     - ``depth_test`` and ``discard`` gate the update independently.
     - ``discard``, ``depth_off``
     - passes
   * - B6
     - A flush operation takes the queue head's flag into capture, since the capture registers
       load in every cycle.
     - holds
     - A flush operation writes no state word, so its flag is never used.
     - every run with a flush pass
     - passes
   * - B7
     - The six new flops have no reset. After ``por_n`` from a random state, a queue entry or
       stage holds a random flag.
     - holds
     - Like the other data fields of the queue and the pipeline, the flag is used only with its
       entry's or stage's valid bit, which is reset.
     - ``por``, ``core_reset``, ``reset_sweep``
     - passes
   * - B8
     - Visibility and replay: the base driver disables visibility for discard draws. In
       stepping B the entries behind a discard cover stay visible: the discard case replays
       3,629 records against the base's 3,249, the workload 10,128 against 9,599 (output of
       ``model/gen_cases.py``). List lines are the same in both revisions.
     - holds
     - Intended; the expected results of each revision come from the model.
     - ``discard``, ``workload``
     - passes
   * - B9
     - Both revisions read ``ID = 0x7B1A0001``, so software cannot tell them apart from the
       unit. First rated minor, with no fix, on the view that the revision is known from
       outside the unit. That rating did not hold: see B11.
     - serious (B11)
     - Replaced by B11.
     - see B11
     - see B11
   * - B10
     - The base slice does not read ``bc_data[289]``, so its timing view has no arc at that pin,
       and no run against the base slice's views can time the broadcast of that bit: the base
       top's sign-off (``signoff/tbu.toml``, which reads ``build/tbu_slice/views``) leaves it
       untimed. With the stepping-B slice in place the top missed setup by 25 ps on it
       (``u_bcast.group_data[1][289]`` to ``g_slice[3].u_slice/bc_data[289]``, two endpoints).
     - serious
     - The bit is timed where it is read, by the stepping-B top's own sign-off run against the
       stepping-B slice's views, which have the arc. In the base no logic reads it. Run
       release-1.0 timed it so on the fifth-layouts top, which was then placed and routed
       against the stepping-B views (``runs/fifth-layouts.rst``). Once the base top is built
       from base inputs alone (B13), the stepping-B top, an ECO on a copy of it (B12), must
       close that bit in its own run: its ECO sizes the cells of the failing broadcast paths
       alone (``flow/stepping_b/top_eco.tcl``, five cells, run stepping-b-top-eco).
     - sign-off ``slack`` of ``signoff/tbu_b.toml`` (``signoff run signoff/tbu_b.toml``, part of
       ``make signoff``); not ``signoff/tbu.toml``
     - passed in run release-1.0; on the stepping-B top of B12, +277.7 ps at SS in a sign-off
       run in a working checkout (run stepping-b-top-eco); ``slack`` passed (36 of 36 items) in
       the clean whole and release runs of ``tbu_b`` in run release-1.1
   * - B11
     - Both revisions read ``ID = 0x7B1A0001``. A driver for both parts must then assume the
       base. With visibility on for a draw that may discard, a base part sets a tile's
       occluder to a discard cover's ``zmax`` (0x100000) and culls an opaque entry behind it
       (``qz`` 0x30), so pixels that the shader discarded show nothing behind them. A new
       whole-word value for stepping B would instead make a driver that compares the word
       refuse a stepping-B part.
     - serious
     - ``ID`` is split into a part field [31:16] = 0x7B1A and a revision field [15:0], 0x0001
       in the base and 0x0002 in stepping B. Drivers match the part field and read the
       revision (interface, section Revisions). The base keeps 0x7B1A0001 and its RTL; the
       patched ``apb_regs`` gives 0x7B1A0002 (specification, sections APB registers and
       Stepping B).
     - the bench's ``ID`` check under ``+stepping=B``, and the top APB unit test
       (``tb/unit/top_apb_tb.sv``) run with both values, in ``make ci``
     - ``make ci`` passed in a clean clone of commit fb139ee with an empty ``HOME`` (9 passed,
       18 min); the unit test failed when run on the base RTL expecting ``0x7B1A0002``
   * - B12
     - The stepping-B top could not carry any change: its DEF was the base top's, copied byte
       for byte, ``make check-top-b-frozen`` demanded that equality, ``signoff/tbu_b.toml``
       named the base top's netlist, and the stepping-B hand-off shipped the base top. The
       ``ID`` change of B11, made on the routed top, would change both revisions; made on the
       copy, it would be overwritten or fail the check.
     - serious
     - The stepping-B top is a database of its own: a layout ECO on a copy of the routed base
       top places seven cells in the APB read path (the address decode of ``ID`` and read-data
       bits 0 and 1), its own netlist is
       named in ``signoff/tbu_b.toml``, and a ``[frozen]`` table holds it to the base top's
       final DEF (outline, pins, pin order, clock tree).
     - the stepping-B top's whole sign-off run, ``signoff run signoff/tbu_b.toml`` (part of
       ``make signoff``), with ``frozen``, ``equiv``, ``rtl`` and ``goals``
     - run release-1.1, from a clean checkout: the whole run of ``tbu_b`` gives SIGNOFF PASS
       (30 passed), with ``frozen`` (outline, pins, pin order, clock tree: 0 changes; 7 cells
       added, 5 resized, 1 moved), ``equiv``, ``rtl``, ``drc``, ``lvs`` and ``goals``
       (``eco_cells`` 8, at most 15); its release run passes too
   * - B13
     - The base top depended on stepping B: ``flow/tbu/config.mk`` read the stepping-B slice's
       LEF, Liberty and size, and ``layout-top`` waited for ``layout-slice-b``. The base top
       could not be built if the patch or the ECO failed, and a change to the patch changed
       the base top's inputs.
     - minor
     - The base top is built from base inputs alone. The broadcast of bit 289 is then timed
       only in the stepping-B top (B10).
     - ``make layout-top`` from a clean checkout with ``eco/`` moved away
     - passed: a clean clone with ``eco/`` moved away and an empty ``build/`` built the
       base top, the same DEF byte for byte as the working checkout's (run
       stepping-b-top-eco, section Sixth layouts); the clean run release-1.1 built that DEF
       again and signed it off (``tbu``, SIGNOFF PASS)
   * - B14
     - Stale figures: the specification and B2 gave 6,640 and 6,652 flops where run
       release-1.0 gives 6,655 (base slice) and 6,667 (stepping-B slice); the specification
       estimated about 15 cells of logic where the ECO placed 33 gates; the reserves record's
       "plan" column cited 40 ps, 65% and 60 ps, which the specification did not state.
     - minor
     - Each figure corrected and its run named: sign-off figure ``registers`` of
       ``build/signoff/tbu_slice`` and ``build/signoff/tbu_slice_b``, and the ECO's 33 gates
       (``build/stepping_b/eco/eco.log``), in the specification, section Stepping B. The 40 ps
       and 65% are the architecture plan's reserves (Tile binning unit: architecture plan,
       section 7), now stated in the specification; 60 ps is the sign-off clock-slew limit for
       ASAP7 at TT (``runs/stepping-b-reserves.rst``).
     - document update; figures read from run release-1.0
     - corrected

Release-1.2 review
------------------

Rows C1 to C4 come from a review by reading of the plan for release 1.2 (spare cells, a
metal-programmable revision field, and stepping B as a change in metal alone: Tile binning
unit: architecture plan, section 9), before the work. Nothing was run in it. Each row names the
check that covers it and the run that made that check.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 12 8

   * - id
     - case
     - severity
     - fix or reason
     - covered by
     - status
   * - C1
     - Spares are placed after the first global placement, before the clock tree. Were every
       spare ``dont_touch``, the tree builder could not reconnect a spare flop's clock pin and
       neither base level would build; left off the clock until after the tree, they would fail
       CI's check of register clock pins without a clock.
     - serious
     - Only spare gates, their tie cells and tie nets are ``dont_touch``. Spare flops are left
       free and put on the clock net of the registers beside them before the tree; their scan
       chain keeps them. The ECO clears ``dont_touch`` on each spare that it takes.
     - ``make layout-slice`` and ``make layout-top`` with spares through the tree and routing;
       CI's placed-design checks (``make ci-flow``)
     - passed in the working checkout: the tree took all 85 spare flops of the slice and all 99
       of the top as sinks, both levels routed with 0 violations (runs spares-slice and
       spares-top), ``make ci-flow`` passed; the clean run release-1.2 built both levels again
       from the sources (the top with the reset ports' bypass gates of run reset-gates) and
       gave SIGNOFF PASS at both levels
   * - C2
     - The 12 stepping-B flops sit on four clocks. A spare for ``bc_data_q[289]`` taken from the
       FIFO's dense set sits on the FIFO's gate: with the FIFO empty, a discard record at the
       pin in cycle n is missed, and the first primitive of every bin pass updates the occluder.
       ``clock_tree`` of ``[frozen]`` forbids moving the sink in metal.
     - serious
     - Spare flops reserved on each clock that the change uses, in its numbers (one on ``clk``
       beside ``bc_data_q[288]``, four FIFO, five walker, two tile); the ECO takes a flop only
       from a spare on its partner's clock and reports each taken flop's clock.
     - bench case ``discard_first`` (a discard cover first in each of four bin passes) in the
       ``discard`` run, on the RTL and, by ``make bench-netlist-b``, on the stepping-B slice's
       final netlist; the ECO's clock report (``build/stepping_b/eco/eco.txt``); the placed
       check fails on ``tests/cases/spare_reserved_clock``
     - passed in the working checkout: the 12 flops each on their partner's clock (run
       stepping-b-metal); ``make bench-netlist-b`` passes on the stepping-B slice and fails
       with the flop of bit 289 moved to the FIFO's clock (``tests/cases/discard_fifo_clock``);
       in the clean run release-1.2, ``make bench-netlist-b`` passed and ``tbu_slice_b`` gave
       SIGNOFF PASS with ``frozen`` ``clock_tree`` 0 changes
   * - C3
     - The floorplan's tie-fanout repair replaces every tie cell that is not ``dont_touch`` by a
       new one beside each load and deletes the original: the unused tie of each revision bit
       would be lost, and the stepping-B top would need a new cell, against ``base_layers``.
     - serious
     - The 32 tie cells and their nets are ``dont_touch`` from the floorplan's first hook
       (``flow/common/floorplan_pre.tcl``), before dead-logic removal and tie repair; each
       pair is placed by script; the placed-design check counts the pairs and their spacing.
       The ECO clears the flag on the nets that it rewires.
     - the placed-design check (``make check-floorplan FLOORPLAN_LEVEL=top``), which fails on
       ``tests/cases/rev_tie_apart``; ``frozen`` with ``base_layers`` in the stepping-B top's
       sign-off run
     - passed in the working checkout: 16 pairs, 0.22 um apart; the stepping-B top moved two
       read gates and changed no cell (run spares-top); in the clean run release-1.2 ``tbu_b``
       gave SIGNOFF PASS with ``frozen`` ``base_layers`` 0 changes
   * - C4
     - A top grid derived from the core less the macro and pin keep-outs reaches the 7.9 to
       8.1 um channels between slices, which hold only routing and slew repeaters.
     - minor
     - The top's grid is derived from the spine band alone, its edges found from the slice
       instances.
     - the placed-design check, which fails on ``tests/cases/spare_in_channel``
     - passed in the working checkout: 99 groups, none in a channel or the die-edge margin (run
       spares-top); the clean run release-1.2 built the top again (run reset-gates' scripts), with
       the same 99 groups in the same band (placement log), and its whole run passed

Release-1.3 review
------------------

Rows D1 to D3 come from a review by reading of the plan for release 1.3 (each slice's clock
gated at the foot of its branch on the spine: Tile binning unit: architecture plan, section 10),
before the work. Nothing was run in it. Each row names the check that covers it and the run that
made that check.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 12 8

   * - id
     - case
     - severity
     - fix or reason
     - covered by
     - status
   * - D1
     - An enable register on the ungated trunk is clocked at the gate's early arrival, some 0.3 ns
       before the balanced registers that feed it, so the terms from the ends of the spine would
       have about 545 ps over some 450 um, and its scan connection to a balanced neighbour would
       miss hold by about that delay at FF.
     - serious
     - Each enable register is clocked from a balanced leaf of the top's tree and fixed beside
       its gate (``flow/tbu/place_slice_gates.tcl``), so the term logic has a whole cycle and only
       the register-to-gate wire sees the gate's early clock. The term logic is timed as any top
       path.
     - sign-off ``slack`` of the base top at SS and FF in both modes; the worst enable and
       register-to-gate paths read from the flow's timing of the placed top; ``measure-flat``
     - passed in the working checkout (run top-setup-gap, layout 5: sign-off +35.9 ps setup,
       +5.3 ps hold, both modes). At the tree stage of that layout (the flow's estimate, with the
       constraints' 5% derates), the enable registers' inputs had 66 to 178 ps of setup slack at
       SS, the register-to-gate paths 316 to 341 ps, and the enable registers' scan inputs 20 to
       50 ps of hold at FF. In the clean run release-1.3 (the same top, DEF for DEF) the base
       top's release run gave SIGNOFF PASS with +35.9 ps setup and +5.3 ps hold in both modes,
       and ``measure-flat`` passed (+31.6 ps setup and +11.2 ps hold between registers).
   * - D2
     - A term built from APB configuration writes is not needed (the configuration and command
       code reach the slices only from ``cmd_ctl``'s registers, loaded with a command) and would
       put a ``pclk`` signal into a core clock gate outside the qualified crossing.
     - minor
     - No term comes from the APB side; the command term covers the configuration.
     - sign-off ``crossings`` of the top; bench ``frame`` and ``workload`` (configuration written
       while the unit idles, then a command)
     - passed: ``frame`` and ``workload`` pass with the slice gate checker bound (``make
       bench``, commit 5b03f22); ``crossings`` passed in both tops' release runs of run
       release-1.3 (0 crossings with no entry, no new entry).
   * - D3
     - After a core reset the slices' ``reset_done`` comes only after their registered reset
       has fallen; were the gates closed when "the reset pipeline has finished", ``reset_done``
       would wait behind a closed gate, the reset controller would never leave its wait state
       and every command would end with ``apb_pslverr``.
     - minor
     - Every slice gate is held open while ``core_stop`` is 1, that is until the reset
       controller has seen ``reset_done`` from every slice; the enable registers reset to 1.
     - bench ``core_reset``, ``apb_reset``, ``reset_sweep`` and ``por`` (resets alone, together
       and in mid-traffic at their minimum lengths, with an access in the first cycle after
       each); the slice gate checker
     - passed on the RTL (``make bench``, commit 5b03f22) and in the sign-off bench of every
       release run of run release-1.3 (``core_reset``, ``apb_reset``, ``reset_sweep``, ``por``);
       with the ``core_stop`` term removed, every bench test fails in the slice gate checker
       (cycle 78)
