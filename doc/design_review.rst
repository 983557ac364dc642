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
     - slice synthesis of both revisions, specification section Stepping B (6,640 and 6,652
       flops); sign-off ``frozen`` and ``goals`` of ``signoff/tbu_slice_b.toml``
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
       unit.
     - minor
     - None: the stepping keeps the register map and values. The revision is known from
       outside the unit.
     - none
     - open
   * - B10
     - The base slice does not read ``bc_data[289]``, so its timing view has no arc at that pin
       and the top's flow left the broadcast of that bit untimed. With the stepping-B slice in
       place the top missed setup by 25 ps on it (``u_bcast.group_data[1][289]`` to
       ``g_slice[3].u_slice/bc_data[289]``, two endpoints).
     - serious
     - The top is timed and routed against the stepping-B slice's views, which time every input
       that either revision reads; one top layout serves both (``runs/fifth-layouts.rst``).
     - sign-off ``slack`` of ``signoff/tbu_b.toml`` and ``signoff/tbu.toml``
     - passes
