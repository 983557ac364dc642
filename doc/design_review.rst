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
