Verification
============

The top-level bench (``tb/tbu_tb.sv``) drives ``tbu`` through its ports only and compares
every memory write and every replay record with the reference model (``model/tbu_model.py``),
whose expected results for each run are generated into ``tests/cases/`` by
``model/gen_cases.py``. The same bench tests the slice where it stands, as
``dut.g_slice[0].u_slice`` and its seven copies. Four checkers bound into the design add the
clock gates, the SRAM enables and the tile state words, which no port shows (`Clock gate and SRAM
checks`_, `State word check`_ and `Slice branch gate check`_).

Bench parts
-----------

============================== ====================================================================
part                           what it does
============================== ====================================================================
``tb_clock``                   ``clk`` from ``+period_ns``, ``pclk`` at 10 ns with an unrelated phase
``tb_apb_master``              APB3 accesses, command writes with their wait states and errors
``tb_prim_source``             primitive records from a case, with pauses and the ``last`` record
``tb_axi_memory``              sparse memory, random response delays, in order within an ID,
                               stale read data for a read issued before the matching B
``tb_axi_checker``             AXI4 rules: held VALID and payload, one W per AW, single beats,
                               no request in reset except the drain, none after the done interrupt
``tb_write_scoreboard``        final memory image against the model
``tb_replay_sink``             random ``ready`` on both replay ports
``tb_replay_scoreboard``       records against the model, each slice in order
``tb_latency_monitor``         replay latency from the R beat to the line's first record
``tb_watchdog``                ends a run that stops making progress
``tb_gate_checker``            bound into every slice: its seven clock gates against the
                               specification (Clock gating), and its state, slot and line SRAM
                               accesses against the accesses allowed in each pass (SRAM accesses)
``tb_spine_gate_checker``      bound into the top: the gates of ``setup``, ``bcast``, ``wr_merge``,
                               ``rd_merge`` and ``rp_merge`` against the specification
``tb_state_checker``           bound into every slice: the 512 words that its state banks hold
                               against the model's at the end of every bin pass
``tb_slice_gate_checker``      bound into the top: each slice's branch gate at the spine, open
                               wherever the slice needs its clock and closed in the idle window
                               (`Slice branch gate check`_)
``tb/tbu_rate_tb.sv``          binning stream bench: the unit with 8 or 6 slices on five streams
                               that write lines at a slice's entry rate or at the AXI port's
                               rate (`Binning rate`_), and core resets in the stream
                               (`Resets in the stream`_)
``tb/unit/top_apb_tb.sv``      unit bench of ``apb_regs``, ``cmd_ctl`` and ``rst_ctl``: registers,
                               the command crossing and each reset alone; run by
                               ``make unit-apb`` on both revisions (`Revision ID`_)
============================== ====================================================================

Runs
----

Each run is selected by ``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL``. A
comma-separated list (``+test=depth_off,discard``) plays the tests in turn, each from its own
power-on, because the sign-off command takes at most twelve runs; ``designs/tbu.json`` groups
``depth_off`` and ``discard`` that way. ``scripts/run_bench.sh`` runs every test on its own. ``scan_clock`` runs only in
``scripts/run_bench.sh`` (see Clock gate and SRAM checks).

=================== =================================================================================
run                 what it covers
=================== =================================================================================
``workload``        1,200 thin one-tile-per-slice primitives (5 x 4 and 4 x 5 tile boxes) and
                    occluders at full rate, every other occluder a discard draw; prints
                    ``single_tile_cycles_per_prim``; its activity gives the power figures
``frame``           random triangles, extreme 12.4 values, null and dropped ``last`` records, a
                    2,000-cycle pause in the stream, configuration writes during a pass, refused
                    commands, AXI error responses, replay twice
``bypass``          back-to-back and alternating primitives on one tile and one bank, slot pairs
                    (0, 64), (5, 69), (1, 65), the 16-entry line limit, overflow at a 512-byte stride
``replay_latency``  1-, 3- and 4-line lists, lines culled but for the last entry, fully culled
                    lines; prints ``replay_latency_cycles``
``axi_delay``       response delays of 0 to 500 cycles and stale reads
``core_reset``      ``rst_n`` alone with an AW accepted and its W held, with reads outstanding, during
                    replay with records waiting, and during a command crossing
``apb_reset``       ``presetn`` alone during bin and visibility, an access in the first cycle after
``reset_sweep``     244 resets at their minimum length, alone and together, at every cycle offset of
                    a command crossing and of a done crossing
``por``             ``por_n`` from a random register state, and a frame in test mode
``stall``           a broadcast stall from a large primitive and slow replay sinks; the rate after
                    the stall equals that of the same stream without it
``depth_off``       an opaque background and an overlay with the depth test off
``backpressure``    W held for hundreds of cycles while every slice evicts lines, late evictions at
                    the end of a bin pass, narrowly missed full covers, lines of one-byte entries
``discard``         discard covers before and after occluders on one tile, back to back through the
                    bypass at every spacing it has, on both state banks, some with the depth test
                    off; large discard covers over walker pairs; a truncated tile; then a second
                    frame (case ``discard_first``) in which a discard cover is the first record of
                    each of four bin passes
``scan_clock``      ``scan_en`` and ``test_mode`` at 1 for 100 cycles with the unit idle after a
                    frame, so that every gate passes the clock through its test enable alone; a
                    reset and the frame again follow
=================== =================================================================================

Binning rate
------------

``tb/tbu_rate_tb.sv`` holds binning to the statement of work's one primitive per two cycles
where every primitive writes lines: a slice must hand a line to the write merge every second
cycle, and the merge must carry one line a cycle to the port when the lines come from several
slices. It is a bench top of its own, since ``tb/tbu_tb.sv`` is locked; it reuses the
bench parts above, passes its parameter ``NUM_SLICES`` to the unit, and builds with the bound
checks of ``scripts/run_bench.sh`` (``tb/tb_slice_gate_bind_6.sv`` binds the slice gate checker
on six slices). The L2 is always ready, with B 1 to 8 cycles after W. A clear, then one bin pass
with ``prim_valid`` at 1 in every cycle and the records offered before the command, then flush
and visibility:

============== ===============================================================================
run            stream
============== ===============================================================================
``rate_fill``  1,000 small opaque one-tile triangles, depth test on, on local tiles 0 to 63 of
               slice 0 in turn: the 64 open lines fill within 64 primitives and are written
               together
``rate_evict`` 1,000 such triangles on the eight tiles of combiner slot 5 of the last slice in
               turn: every entry after the first takes the slot from another tile and writes
               that tile's line
``rate_mixed`` one tile and two tiles in turn: primitive 2i a small triangle inside one tile of
               slice i mod ``NUM_SLICES``, primitive 2i + 1 a small triangle across the edge
               between the tiles of one local index in slices (0, 1), (2, 3), (4, 5), (6, 7) in
               turn, on six slices (0, 1), (3, 4), (2, 5); 1.5 lines a primitive, 0.75 a cycle
``rate_side``  every primitive as the odd ones of ``rate_mixed``: two lines a primitive, one a
               cycle at two cycles a primitive, a quarter of that for a slice
``rate_stack`` a small triangle across the edge between the tiles of one local index in slices
               c and c + ``NUM_SLICES`` / 2, the two slices of merge stage c, c in turn; two
               lines a primitive
============== ===============================================================================

In the last three streams every tile is one of the eight local tiles of combiner slot 5 of its
slice, and each primitive takes, in each of its slices, a tile other than the one that holds the
slot, so every entry after a slice's first writes a line. In the window every primitive of
``rate_side`` and ``rate_stack`` writes two lines: at two cycles a primitive they need one line
in every cycle, the whole rate of the AXI port.

The rate is taken from the accepting cycles of records 64 to 999, after the broadcast's buffers
have filled, and must be at most 2.0 cycles a primitive (``FIGURE TEST_cycles_per_prim``).
Every write and the state words are compared with the model, which ``model/gen_cases.py`` runs with six slices for the ``_6`` cases; replay runs on eight
slices only, since the bench's record-to-slice function assumes four columns.
``scripts/run_rate_bench.sh`` runs the five streams and ``stream_reset`` (`Resets in the
stream`_) on both revisions with 8 and 6 slices (``make bench``, and the step ``rate-bench`` of
``make ci``); ``MERGE_CHAIN=FILE`` builds another merge chain in place of
``rtl/top/merge_chain.sv``, and ``CHECKS=ports`` builds the bench without the checks bound into
the design.

Seen to fail on the merge chain of commit 0ae475f, which granted a slice one request every
third cycle: ``rate_fill`` 2.064 and ``rate_evict`` 3.001 cycles a primitive in all eight runs,
an AW every 3 cycles, the rate check the only error. On commit 748b03d: 2.000 in all eight
runs, an AW every 2 cycles. The rate check is strict: one cycle lost in the window reads 2.001
and fails.

The last three streams were seen to fail on the merge chain of commit 06678b5, whose stage was
left empty in the cycle of every ready it gave a slice (figures the same on both revisions):

============== ============= =============
stream         8 slices      6 slices
============== ============= =============
``rate_mixed`` 2.072         2.165
``rate_side``  2.756         2.998
``rate_stack`` 3.012         2.998
============== ============= =============

On the merge chain that decides each stage's next head a cycle ahead (``doc/plan.rst``,
Top-level ports), in all four runs of each: ``rate_fill`` and ``rate_evict`` 2.000, ``rate_mixed`` 1.501,
``rate_side`` 1.998 on 8 slices and 2.000 on 6, ``rate_stack`` 2.003 on 8 slices and 2.002 on 6.
``rate_stack`` is a listed miss (`Listed misses`_) in its four runs. In its bin pass the port
takes an AW in every cycle, 1,992 lines without a gap (8 slices, base), so the unit binds at the
port's rate. The window's figure is 2.0 plus the lines queued in the unit when record 64 is
accepted less those queued when record 999 is accepted, over 935 records: 55 and 52 lines on 8
slices. The lines queued at the window's ends depend on which slices wait at that moment, and
the bench does not hold them equal; ``rate_side`` reads 1.998 in the same way, with 53 lines
queued at its start and 55 at its end.

Resets in the stream
--------------------

A core reset ends the running pass and resets every register of the core (specification, Core
reset sequence), so the unit must come out of it as from power-on: no request or record before
the next command, and the next frame gives the model's results. ``stream_reset`` in
``tb/tbu_rate_tb.sv`` holds the unit to that with records in every part of setup when the reset
reaches it. On case ``rate_fill`` (``rate_fill_6`` on six
slices), with the stream offered in every cycle, it starts the bin pass and, at each of 20
offsets, one a cycle from the acceptance of record 997 (the third from the end), gives a reset:
first ``rst_n`` alone for three cycles, then ``por_n`` with every reset (the bench's
power-on, which also resets APB and the L2, after which the configuration is written again).
After ``rst_n``, ``STATUS`` must show the core in reset and then out of it, never busy, with no
AXI transfer outstanding. Then the unit idles for 200 cycles, in which the AXI checker allows no
request, the replay scoreboard no record and the interrupt check no interrupt, and plays the
whole frame: clear, the bin pass, which must take all 1,000 records with ``PRIM_COUNT`` 1000,
flush, visibility and replay (8 slices), every write compared with the model.

At the first ``clk`` edge at which the top's reset is high, the bench notes where the pass's
last record is: in one of setup's stages 0 to 3, in its record register, or past them. Each kind
of reset must find it in every stage and in the record register at least once, or the run
fails. On both revisions, with 8 and with 6 slices, the bench prints, for stages 0, 1, 2, 3,
the record register and past setup: ``rst_n`` 1 2 2 2 2 11 and ``por_n`` 3 2 2 2 2 9. This
check was seen to fail on a copy of the bench with 3 offsets in place of 20 (``rst_n`` 1 2 0 0
0 0, ``por_n`` 3 0 0 0 0 0): ``no rst_n reset found the last record in setup's stage 2``, and
the same for each place not found.

The runs of ``tb/tbu_tb.sv`` give no core reset while setup holds a record: ``core_reset``
resets in bin only once the stream has gone through setup and a write is held, ``reset_sweep``
resets in flush, ``por`` in visibility, and ``apb_reset`` leaves the core running. A copy of the
RTL with setup's stage 3 valid bit left out of the reset (``rtl/top/setup.sv``, the reset branch
of ``stage3_valid``) passes all 14 of them; a probe on that copy found no reset in them that
reached setup with stage 3 valid. That copy is the hand-written case
``tests/cases/setup_stage3_no_reset``. ``scripts/check_fault_case.sh
tests/cases/setup_stage3_no_reset`` (the step ``setup-reset-case`` of ``make ci``) runs
``stream_reset`` on it with ``CHECKS=ports``, so with the unit's ports alone checked, on the base
revision with 8 slices, and passes only if it fails. It fails after the first reset: the record
left valid in stage 3 goes to the slices after the reset, and where it is the pass's last the
slices take it as the end of the next bin pass, which ends before its last record is taken
(``bin pass ended before its last record was accepted``, then ``PRIM_COUNT 20, expected 1000``
and AWs after the pass's done). With the bound checks in, the same copy fails earlier, at the
first reset, in the spine gate checker (``bcast clock gate open where it must be closed (pass
0)``): the broadcast sends the record while no pass runs. In a probe on case ``small`` with
``rst_n`` and ``por_n`` earlier in the stream, where the record left valid was not the pass's
last, the frame after each reset matched the model at the ports, and only the bound checks
failed.

The same probe left each other valid bit of setup out of its reset in turn, and the valid of
the broadcast's spine registers, and ran ``stream_reset`` with the bound checks and with
``CHECKS=ports`` (base, 8 slices):

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - valid bit left out of the reset
     - ports alone
     - with the bound checks
   * - ``stage0_valid``, ``stage1_valid``, ``stage2_valid`` (``setup``)
     - fails: ``bin pass ended before its last record was accepted``
     - fails: ``setup clock gate open where it must be closed (pass 0)``
   * - ``record_valid`` (``setup``)
     - passes
     - fails: ``bcast clock gate open where it must be closed (pass 0)``
   * - ``group_valid`` (``bcast``)
     - passes
     - passes

A ``record_valid`` left valid sends its record in the first cycle after the top's reset, while
the slices are still in reset (theirs ends two cycles later), so no slice takes it; the broadcast
has spent a credit of each slice that never comes back, and counts it owed, with its gate open,
until the next reset. With three credits a slice still sends one record every second cycle, and
no run of the bench shows that fault at the ports. A ``group_valid`` held through the reset
drives ``bc_valid`` only while the slices are in reset: the first cycle after the top's reset
loads it with a send of 0, one cycle before the slices take ``bc_valid`` again, so no output and
no bound check can show it.

Clock gate and SRAM checks
--------------------------

The two checkers watch nets inside the design (gate outputs, SRAM pins, a few pass signals at the
top), so ``tb/tb_gate_bind.sv`` binds them in and the port-level bench files never name them.
``scripts/run_bench.sh`` (``make bench``, and a step of ``make ci``) builds them into every run.
They sample every ``clk`` cycle, follow each slice's pass at its pins, count the outstanding
transfers at the pins, and apply the rules of the specification (Clock gating and SRAM accesses)
with the cycle offsets given there. A broken rule prints ``ERROR``, ``BENCH FAIL`` and stops the
run with ``$error``.

The slice checker judges shift mode by ``scan_en`` as each rising edge of the slice's clock sees
it. The slice's branch gate on the spine stops that clock while the unit idles, so the checker
does not sample every cycle; with ``scan_en`` taken at the edge, ``scan_clock`` runs to its end
with every check live (the slice gate checker's summary: ``800 checked in shift mode``).

The sign-off command runs neither the checkers nor ``scan_clock``. The bench that
``designs/tbu.json`` and ``designs/tbu_slice.json`` name must stay at the ports and hold at most 12
runs, because it also runs on the netlists. With the checkers and the 13th run in those files the
design check fails (``bench/runs: 13 runs (at most 12)`` and ``bench/inside: 2 places where the
bench reaches inside the design``). As an extra bench in the sign-off configuration they do not
build for the mutants check, which simulates the design flattened into one module, so there is
no ``u_setup`` or ``tbu_slice`` to bind to (run ``verif_top`` on commit 8431c16, taken back in
commit 6f86548). Sign-off's mutant figures therefore do not count these checks.

Each check was shown to fail on a copy of the RTL under ``build/`` with one change applied by hand.
The first five are the survivors of the sign-off's mutant draw (the test enable both in
``clk_gate``, for every gate, and at the vis gate alone, as the draw has it). Each of them fails
every one of the 13 runs, at the message given, in the first cycles after power-on, in the first
clear or in the first visibility pass. The others were run in ``depth_off`` and ``scan_clock``
(and ``frame`` where named).

=========================================== ================ =========================================
change to the RTL                           runs             message
=========================================== ================ =========================================
``read_count != 0`` inverted in the root    all 13           root clock gate open where it must be
gate enable                                                  closed
``pass_next == FLUSH`` stuck at 1 in        all 13           tile clock gate open where it must be
``next_flush``                                               closed
``vis_state_read`` stuck at 1               all 13           state word 0 read twice in pass 4
clock-gate test enable inverted             all 13           setup clock gate open where it must be
(``clk_gate``)                                               closed
test enable inverted at the vis gate        all 13           vis clock gate open where it must be
                                                             closed (pass 1)
replay gate test enable tied to 0           ``scan_clock``   replay clock gate closed with
                                                             ``scan_en = 1``
``rp_merge`` gate test enable tied to 0     ``scan_clock``   rp_merge clock gate closed with
                                                             ``scan_en = 1``
visibility term left out of the wq enable   both             wq clock gate closed where it must be
                                                             open
outstanding count left out of the           ``depth_off``    rd_merge clock gate closed where it must
``rd_merge`` enable                                          be open
clear writes occluder ``0xFFFFFE``          both             clear must write ``0000000000ffffff``
clear address steps by 2                    both             state word 0 written twice in one clear
state write-back to the address of the      both             state word 16 written with no read of it
walker's next tile                                           three cycles before
state write-back to word 0 lost             both             state word 0 read and not written back
                                                             three cycles later
visibility scan starts at word 256          both             pass 4 ended with 256 state words not
                                                             read
visibility scan address bits rotated        both             state word 1 read after word 256
state bank read when flush takes a slot     both             state bank 0 read in pass 3
state write enabled in visibility           both             state word 0 written in pass 4
line SRAM address from the read index       both             slot SRAM and line SRAM accessed apart
slot and line write-back to the             both             slot 1 written with no read of it three
neighbouring slot                                            cycles before
tile operation without its slot read        both             tile state read without the read of its
                                                             slot
slot and line written back for flush        both             slot 0 written during flush
slot SRAM enabled in visibility             both             slot SRAM or line SRAM accessed in pass 4
line SRAM enabled in replay                 both             line SRAM accessed during replay
replay buffer written on its reads          ``scan_clock``   replay buffer written with no beat in the
                                                             input register
replay buffer beat for word 3 dropped       both, ``frame``  beat in the input register not written
                                                             to the replay buffer
replay buffer read at the write pointer     ``scan_clock``   replay buffer word 3 read before it was
                                                             written
replay buffer read at even words only       ``frame``        replay buffer word 4 read twice
=========================================== ================ =========================================

The second column names the runs in which the message was seen. Three of the replay buffer
changes (written on its reads, read at the write pointer, read at even words) pass
``depth_off``. Two changes fail ``scan_clock`` first at a scoreboard: the ``rd_merge`` enable (a
repeated write) and the reads at even words (a wrong replay record). A test enable tied to 0
passes every run but ``scan_clock``, the only run with ``scan_en = 1``.
``tests/cases/replay_gate_no_test_enable`` keeps the replay gate's case: its patch ties the
test enable of ``u_replay_gate`` in ``rtl/slice/tbu_slice.sv`` to 0, and
``scripts/check_fault_case.sh tests/cases/replay_gate_no_test_enable`` (a step of ``make
ci``) runs ``scan_clock`` on a patched copy of the sources and passes only if it fails. It fails
at cycle 3297 with ``slice 0: replay clock gate closed with scan_en = 1``.

Listed misses
-------------

A test that fails for a reason not yet mended may stay in ``make bench`` as a listed miss, a row
of ``tb/pending``::

   run_bench:TEST:FILE  message "TEXT"; reason

``scripts/run_bench.sh`` still runs and prints the test. The suite fails if the test passes (the
row must then go), if any ``%Error`` line of its log names a file other than FILE, if any
``ERROR`` line lacks TEXT, or if the row names no file or no message, so a row covers one
failure and no other. Every test of ``make bench`` and ``make bench-b`` passes, and
``tb/pending`` has no ``run_bench`` row. The rule was seen to fail on the patched copy of
``tests/cases/replay_gate_no_test_enable``, whose ``scan_clock`` fails with ``replay clock gate
closed with scan_en = 1`` in ``tb/tb_gate_checker.sv``: a row naming that file and message gives
a listed miss (exit 0); a row naming the message ``root clock gate open where it must be
closed``, a row naming ``tb_axi_checker.sv``, and a row naming no message each fail the suite
(exit 1).

``scripts/run_rate_bench.sh`` reads rows of the same file for its runs::

   run_rate_bench:TEST:STEPPING_SLICES  message "TEXT"; reason

(``STEPPING_SLICES`` as ``A_8``). A listed run fails the suite if it passes, if an ``ERROR``
line lacks TEXT, if a ``%Error`` line appears, or if the row names no message. The four rows of
``rate_stack`` (`Binning rate`_) name its figure in each run, so a run that reads otherwise fails.
The rule was seen to fail on a row naming the figure 2.001 for ``rate_stack`` on 8 slices, base
(exit 1), and on a row listing ``rate_side``, which passes (exit 1).

State word check
----------------

The occluder depth reaches the ports only through its top eight bits, in the visibility test,
and a slice's offset and count only through the lines and bitmaps they lead to. ``tb_state_checker``
therefore reads the contents of both state SRAMs of every slice when the slice reports a bin pass
done at its pins, and compares all 512 words with the model's: occluder (24 bits), offset,
count, overflow and the reserved bits (specification, Tile state). A word that differs fails the
run with the first four differing words printed field by field, then ``ERROR``, ``BENCH FAIL``
and ``$error``.

The model keeps every slice's state words after each bin pass, and ``model/gen_cases.py``
writes them into ``tests/cases/NAME/state.hex`` (and ``NAME_b/`` for stepping B), at word
``(pass * 8 + slice) * 512 + l``, listing only the words that differ from a cleared word. The
checker counts bin passes from the last ``clear`` it saw at the pins, and is off from a scan
shift to the next reset. A bin pass that ends with no ``clear`` since the reset, a bin pass beyond
the case's, a missing ``state.hex``, and a run in which no bin pass was compared all fail. It is built into every run of
``scripts/run_bench.sh``, so into ``make bench``, ``make bench-b`` and both of their steps in
``make ci``; the sign-off command does not run it, for the reasons given under Clock gate and
SRAM checks.

Each failure was seen once on a scratch copy under ``build/mutants/``:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - change
     - runs
     - message
   * - state bank 1 write data bit 2 tied to 0 at the SRAM's pin (``wd_in`` of
       ``u_state_bank1.u_ram``)
     - all 14
     - ``slice 0: 256 state words differ from the model at the end of bin pass 0`` (occluder
       ``fffffb`` against ``ffffff``)
   * - ``tests/cases/small/state.hex`` removed
     - ``scan_clock``
     - ``tests/cases/small/state.hex is missing``
   * - the checker's ``cmd_done`` tied to 0
     - ``scan_clock``
     - ``state checkers bound, but no bin pass was compared``
   * - stepping B's expected results on the base RTL (``STEPPING=B scripts/run_bench.sh``)
     - ``discard``, ``workload``
     - ``slice 1: 18 state words differ from the model at the end of bin pass 0`` (discard)

Slice branch gate check
-----------------------

``tb_slice_gate_checker`` (bound by ``tb/tb_slice_gate_bind.sv``) checks each slice's gate at the
foot of its branch (specification, Slice branch gates), written from the plan, apart from the
RTL. It samples every ``clk`` cycle in its middle and counts the rising edges of each slice's
clock at the gate's output, on ``slice_clk`` and at the slice's clock pin, which must agree. From
the slice ports at the top it follows each slice's terms: an input valid (``cmd_valid``,
``bc_valid``, ``b_valid``, an R beat for the slice, ``slice_reset``), an output owed
(``wr_valid``, ``rd_valid`` or ``rp_valid`` held, an event output, ``cmd_done`` or ``bc_credit``
high, a record whose credit has not come back, a command whose ``cmd_done`` has not come back),
or a transfer outstanding, counted at the slice's ports from ``wr_valid & wr_ready`` to
``b_valid`` and from ``rd_valid & rd_ready`` to its R beat. Its rules:

* When a term holds for the slice in cycle ``n``, the gate passes edges ``n``, ``n + 1`` and
  ``n + 2``: the slice's clock has an edge in the cycle (the bound slice checkers sample its pins
  on it), at the edge that takes the transfer, and in the cycle after.
* While ``core_stop`` or the top's reset is 1 in cycle ``n`` the gate passes edge ``n + 2``
  (through the enable register, one edge late as every gate of the unit).
* With ``scan_en = 1`` every branch gate passes every edge.
* In the idle window every branch gate is closed. No signal marks the bench's idle window where
  a bound checker can see it (``scripts/measure_idle.sh`` takes it from 22 cycles after the
  workload's "replay done" note), so the checker takes it from the unit's state by the same rule:
  an edge that begins a quiet cycle and follows at least 22 quiet cycles. A cycle is quiet with
  no pass active at the top, no core stop, reset or power-on clear, ``scan_en = 0``, no AXI valid
  at the port and no term of any slice. The measured window lies inside it.

At the end of a run it prints its figures (``slice gates:`` lines): the edges required open, the
edges checked closed in the idle windows, the edges passed that no rule required, and the last
edge that a gate passed after the unit's activity ended. A run in which no edge was required
open or no idle window was checked prints ``ERROR`` and ``BENCH FAIL``. It is built into every
run of ``scripts/run_bench.sh``, so into ``make bench`` and ``make bench-b``.

Seen to fail: ``scripts/check_fault_case.sh`` applies the patch of the hand-written case
``tests/cases/slice_gate_no_pending`` (the command term of every branch gate without
``cmd_pending``) to a copy of the sources outside the checkout, runs ``workload``, ``frame`` and
``core_reset`` there, and requires each to end; it passes only if one fails. All three fail in
the cycle after the first ``cmd_valid`` with ``slice 0: branch clock gate closed where it must
be open``. Leaving out the write-response and outstanding-write terms instead fails no run: a
slice raises ``cmd_done`` only once each of its writes has its B, so the command term covers
them. A copy with the gate of slice 3 open at all times fails every run with ``slice 3: branch
clock gate open in the idle window``, and one with the gates' test enable tied to 0 fails
``scan_clock`` with ``branch clock gate closed with scan_en = 1``.

Stepping B
----------

Both revisions run the same bench and cases. ``+stepping=B`` makes the bench take a case's
expected results from ``tests/cases/NAME_b/`` where that folder exists; the model writes one for
every case whose results differ between the revisions, which are ``discard``, ``discard_first``
and ``workload``.
The other cases expect the same results in both. ``make bench-b`` runs every test on the patched
copy against stepping B's results, and ``designs/tbu_b.json`` and ``designs/tbu_slice_b.json``
give the sign-off command the same runs.

The discard run works on tiles of slice 0, each with one pattern of two or three full covers:
discard then occluder, occluder then discard, discard, occluder and a nearer discard, a discard
cover with the depth test off before an occluder, an occluder with the depth test off before a
discard cover, and two occluders without discard. Entries at quantized depths 0x30 and 0x60 on
the tile show which occluder it ended with. Between two
covers go entries on other tiles of slice 0, which keep its tile pipeline busy, or records for
other slices only, which leave gaps. Two operations on one tile can issue 2 cycles apart, when
the second captures the first's state word from the forward, or 4 cycles and more, when it reads
the bank (a cycle 3 apart is a write cycle, in which nothing issues). ``scripts/tile_spacing.sh``
builds the bench under a probe of slice 0's tile pipeline and counts the cycles between
operations on one tile. On the patched copy at commit 9a46bb2 the discard run gives:

============= ======== ============================================================
state bank    forwards pairs of full covers on one tile, by cycles apart
============= ======== ============================================================
even          34       2: 7, 4: 9, 5: 5, 6: 7, 7: 2, 8: 5, 9 or more: 6
odd           140      2: 8, 4: 9, 5: 5, 6: 7, 7: 1, 8: 6, 9 or more: 6
============= ======== ============================================================

With ``+spacing_trace`` the probe lists every pair: each pattern meets spacings of exactly 2, 4
and 6 cycles on both banks, and gaps of 4 to 8.

The expected results tell the revisions apart (``scripts/run_bench.sh`` with and without
``STEPPING=B``, in the base tree and in the patched copy, at commit 9a46bb2; the bench stops at
20 errors):

============ ======================== ======================== ===================================
run          base RTL                 stepping-B RTL           expected results of the other
                                                                revision
============ ======================== ======================== ===================================
``discard``  passes with the base's   passes with B's          fail on both: 20 errors, the first
                                                                a bitmap word 0x2 for 0xe (base
                                                                RTL) and 0xe for 0x2 (B RTL)
``workload`` passes with the base's   passes with B's          fail on both: 20 errors, the first
                                                                a bitmap word 0x3 for 0x7 and 0x7
                                                                for 0x3
============ ======================== ======================== ===================================

Every other run passes on both designs with its revision's results. ``signoff run ... --only
design,bench`` passes for ``tbu`` and ``tbu_slice`` with the base design files, and with the
stepping-B design files through configurations that differ from ``signoff/tbu.toml`` and
``signoff/tbu_slice.toml`` only in the design file, the macro models of the patched copy, and
(for the slice) no unread-input entry for ``bc_data[289]``. Stepping B's own sign-off
configurations are ``signoff/tbu_slice_b.toml`` and ``signoff/tbu_b.toml``. ``make ci`` runs
``--only lock,design,bench`` of ``tbu_b`` and ``--only lock,design`` of ``tbu_slice_b`` on the
patched sources, and ``make bench-b`` with the clock gate, SRAM and state word checks.

Since the state word check, the runs with the other revision's expected results stop at the end
of the first bin pass in which a discard cover changed an occluder, before any bitmap is written:
``discard`` at bin pass 0 and ``workload`` at bin pass 1, on both designs.

Revision ID
~~~~~~~~~~~

``ID`` holds the part number 0x7B1A in [31:16] and the revision in [15:0]: 0x7B1A0001 on the
base and 0x7B1A0002 on stepping B. The top bench expects the value of the revision that
``+stepping`` names, in its ``frame`` and ``por`` runs. ``make unit-apb`` runs the top's APB unit
bench (``scripts/run_unit_apb.sh``) on ``rtl/`` with ``+stepping=A`` and on the patched copy
``build/stepping_b/src/rtl`` with ``+stepping=B``. Each was seen to fail with the other value:

============================================================== =================================================
command                                                        result
============================================================== =================================================
``scripts/run_unit_apb.sh rtl B``                              ``read 000: 7b1a0001 (mask ffffffff) expected
                                                               7b1a0002``, exit 1
``scripts/run_unit_apb.sh build/stepping_b/src/rtl A``         ``read 000: 7b1a0002 ... expected 7b1a0001``, exit 1
``STEPPING=B scripts/run_bench.sh frame por`` (base RTL)       both fail: ``ID of stepping B reads 7b1a0001,
                                                               expected 7b1a0002``
``STEPPING=A scripts/run_bench.sh frame por`` (patched copy)   both fail: ``ID of stepping A reads 7b1a0002,
                                                               expected 7b1a0001``
============================================================== =================================================


Thirteen faults were planted by hand in the patched copy, one at a time, and the discard run
failed on each: the flag of the walker's first or second candidate held at 0; the flag of each
queue entry held at 0 and at 1 (eight faults); the update enable taking the capture stage's flag
for the update stage's; the flag lost only when the state word is forwarded; and the flag lost
only when the bank is read.

First record of a bin pass
~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's input register takes ``bc_data`` on the ungated ``clk``, and the broadcast FIFO
takes it from there on the FIFO's gated clock, whose enable is a register of ``slice_ctl`` set
by ``bc_valid`` at the pin. A record that arrives with the FIFO empty therefore finds the FIFO's
gate closed for one more edge. Were the discard bit of the input register (``bc_data_q[289]``)
clocked from the FIFO's gate, it would miss that edge, and the FIFO would take the record with
the flag of the last record that the slice saw before: the first record of every bin pass would
carry the previous pass's flag. In the ``discard`` frame the first record of the pass is no
discard cover, and no discard cover arrives at an empty FIFO, so that frame passes with this
fault. The ``discard`` run therefore plays a second frame, case ``discard_first``: four bin
passes on a 16 x 16 tile screen, each opened by an opaque discard cover over a block of 4 x 4
tiles (two tiles of every slice), with entries at quantized depths 0x30 and 0x60 behind it on
every tile of the block, a farther occluder (0x500000) on every other tile, and last records
without discard. Stepping B ends each block's tiles with the cleared occluder or 0x500000 and
shows the 0x30 entries; the base, and stepping B with the fault, end them at 0x100000 and cull
both entries.

With the fault written into a scratch copy of the stepping-B RTL under ``build/mutants/``
(``bc_data_q[289]`` taken on the FIFO's gated clock), ``STEPPING=B scripts/run_bench.sh`` fails
``discard`` with ``slice 2: 4 state words differ from the model at the end of bin pass 0``
(occluder ``100000`` for ``ffffff``) and passes every other run but ``workload``, which fails at
a state word of bin pass 1; the ``discard`` frame alone passes. Built without the bound checks,
as on a netlist, the run fails at the ports in visibility, at ``write to 0700000200: data ...01,
expected ...7f`` and 19 more bitmap words. Expected results from the model with the flag of the
first record cleared in the first one, two or three passes move the first differing state word
to bin pass 1, 2 or 3, and with it cleared in all four the run passes: the fault changes the
first record of every pass and nothing else in the case.

Bench on the slice netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make bench-netlist-b`` runs bench tests on the stepping-B top RTL of the patched copy with all
eight slices as the netlist of the stepping-B slice's final DEF, against stepping B's expected
results. ``scripts/run_bench_netlist.sh`` writes the netlist from the DEF with
``scripts/def_netlist.tcl``, without fill, tap and decap cells, and builds the top-level bench in
Verilator with the cell models written from the typical Liberty files, the clock gate model
``tb/cells/ICGx1_ASAP7_75t_R.sv`` and the SRAM models of ``rtl/macro``, as the scan shift check
does (`Scan shift`_). The clock gate, SRAM and state word checks are left out, since they bind
into the slice's RTL; the bench compares every memory write and replay record at the ports.
Every register starts from a random value (``+verilator+rand+reset+2``, seed 11). The bench is
built again only when the netlist, a source or a build option changes. Its variables:

=========================== ===================================================================
variable                    meaning (default)
=========================== ===================================================================
``BENCH_NETLIST_DEF``       the slice's final DEF (``build/stepping_b/slice/tbu_slice.def``)
``BENCH_NETLIST_TESTS``     the runs (``discard``: the ``discard`` and ``discard_first`` frames)
``BENCH_NETLIST_EDIT``      an edit script run on the layout before the netlist is written
``BENCH_NETLIST_DIR``       work folder and report ``bench.rpt`` (``build/bench_netlist_b``)
``BENCH_NETLIST_JOBS``      threads of the build (4)
``BENCH_NETLIST_RUN_ARGS``  more arguments of every run (the random start above)
=========================== ===================================================================

The target fails, and the report ends with ``BENCH_NETLIST FAIL``, when the DEF is missing, the
netlist is not written, the bench does not build or a run ends without ``BENCH PASS``.

On the stepping-B slice's final DEF of run release-1.1 (``runs/release-1.1.rst``), at commit
d63bfac, with ``-j 4``:

================================================ ==============================================
command                                          result
================================================ ==============================================
``make bench-netlist-b``, first call             bench built in 203 s, at most 3.3 GB (the
                                                 largest process; 3.4 GB summed over the
                                                 build's processes); ``discard`` PASS in 48 s,
                                                 both frames matching the model, 18 MB
``make bench-netlist-b``, bench built            ``discard`` PASS in 46 s; 50 s in all
the same bench with ``+stepping=A``              fails: 20 errors, the first a bitmap word 0xe
                                                 for 0x2, as the stepping-B RTL does
``make bench-netlist-b BENCH_NETLIST_TESTS=``    12 runs PASS: ``workload`` 69 s, ``frame``
the other 13 runs of ``scripts/run_bench.sh``    32 s, ``bypass`` 27 s, ``replay_latency`` 43 s,
                                                 ``axi_delay`` 19 s, ``core_reset`` 76 s,
                                                 ``apb_reset`` 27 s, ``reset_sweep`` 791 s,
                                                 ``por`` 41 s, ``stall`` 46 s, ``depth_off``
                                                 9 s, ``backpressure`` 22 s; ``scan_clock``
                                                 FAIL (AXI requests during the scan window)
================================================ ==============================================

``scan_clock`` does not apply to a netlist: it holds ``scan_en`` at 1 for 100 cycles, which in
the RTL only opens the clock gates, but in the netlist shifts the stitched scan chains through
every register of the slice, which then issues requests that no pass makes. It is not among
the sign-off command's runs either.

The failing case ``tests/cases/discard_fifo_clock/edit.tcl`` finds the flop that takes
``bc_data[289]`` from the port through buffers, and the broadcast FIFO's clock gate by its
name, and moves the flop's clock pin from its ``clk`` leaf to the leaf of the FIFO gate's tree
nearest to it, the net that a spare flop of the FIFO's set would sit on::

   make bench-netlist-b BENCH_NETLIST_DIR=build/bench_netlist_b_fault \
     BENCH_NETLIST_EDIT=tests/cases/discard_fifo_clock/edit.tcl

On the same DEF it moved ``bc_data_q[289]$_DFF_P_`` from ``clknet_leaf_19_clk`` to
``clknet_leaf_14__07300_`` of ``u_fifo_gate.u_icg``, and nothing else in the netlist changed.
The ``discard`` frame matched the model; the ``discard_first`` frame failed in its visibility
pass with 20 errors, the first ``write to 0700004200: data ...001, expected ...1ff``, and
``BENCH FAIL`` (run 70 s, build 259 s, 3.3 GB); make exited with 2.

Mutants
-------

The sign-off command draws mutants of the RTL; the bench must catch at least 26 of 30 over all
modules and 14 of 20 in control logic. The slice level catches 28 of 30 and 20 of 20, the top
29 of 30 and 17 of 20 (``signoff run signoff/tbu_slice.toml --only
design,bench,coverage,mutants``, run ``verif_slice``, and the same for ``signoff/tbu.toml``, run
``verif_top``, both on commit 6f86548). These are the figures and survivors of the earlier runs
on commit d9ac593, because sign-off runs only the port-level bench.

Every survivor changes nothing that a port shows: four cost power or make reads that no output
uses, one changes occluder bits below the eight that the visibility test reads, and one changes
an SRAM address while the SRAM is disabled. The clock gate and SRAM checks and the state word
check catch five of them in every run of ``scripts/run_bench.sh``, but sign-off cannot count
that. The address survivor is caught by no check.

========================================================= ============================================
survivor (level)                                          reason, and the check that catches it
========================================================= ============================================
state bank write data bit 2 stuck at 0 (slice)            occluder bit 2 of every odd tile; only
                                                          occluder bits 23:16 reach an output, and
                                                          a lower bit never changes them; state
                                                          words differ from the model at the end
                                                          of bin pass 0, in every run
``read_count != 0`` inverted in the root gate enable      the root gate stays open while the slice is
(slice)                                                   quiet; root clock gate open where it must
                                                          be closed, in every run
``pass_next == FLUSH`` stuck at 1 in ``next_flush`` (top) the tile gate stays open through visibility
                                                          and replay; tile clock gate open where it
                                                          must be closed, in every run
reset value of the visibility scan address, bit 0 (top)   the address while no state read is
                                                          enabled; no check, because the
                                                          specification leaves a disabled SRAM's
                                                          address free; every run passes
``vis_state_read`` stuck at 1 (top)                       state reads whose data no output uses;
                                                          state word read twice, in every run
clock-gate test enable inverted (top)                     the gate stays open with ``scan_en = 0``; vis
                                                          clock gate open where it must be closed,
                                                          in every run
========================================================= ============================================

The two survivors that neither the ports nor the clock gate and SRAM checks show were run by hand
on scratch copies of the RTL under ``build/mutants/``, each with ``scripts/run_bench.sh`` (all 14
tests, with every bound check) in the copy, on the bench of commit eed14a1. The design and the
draw are unchanged; the copies are not committed.

.. list-table::
   :header-rows: 1
   :widths: 32 28 10 30

   * - survivor, as the sign-off command names it
     - scratch copy
     - runs failed
     - check that catches it
   * - ``u_state_bank0.write_data[2] stuck at 0 at pin wd_in of u_state_bank1.u_ram`` (slice
       mutant 11; the two banks share their write data net)
     - a copy of ``sram_256x64`` with bit 2 of ``wd_in`` tied to 0, used for ``u_state_bank1`` in
       all eight slices
     - 14 of 14
     - state word check, at the end of bin pass 0 (odd words read occluder ``fffffb``); with the
       state checker unbound all 14 pass, so no other check catches it
   * - ``rtl/slice/vis_reader.sv:121: bit 0 of a constant inverted in 'if (reset) begin'``, in
       ``scan_next`` of ``g_slice[1]`` (top mutant 95)
     - ``scan_next`` resets to ``10'h201`` in slice 1 only (as drawn), and in a second copy in
       every slice
     - 0 of 14, both copies
     - none

The second survivor moves ``state_address`` to 1 from reset until the first visibility pass
starts, while neither state SRAM is enabled. ``start`` loads ``scan_next`` with 0 before any
read, and ``reader_bank`` is loaded only on a read, so no read, write or output changes. It
stays a survivor: the specification leaves the address of a disabled SRAM free, so no check
written from it can fail on this change.

Scan shift
----------

``make measure-scan`` and ``make measure-scan-top`` shift a pattern through every scan chain of
the final netlists, and both are part of ``make measure`` and ``make measure-b``. Each netlist is
written from the flow's final DEF by ``scripts/def_netlist.tcl``, without fill, tap and decap
cells, and runs in Verilator with cell models written from the typical Liberty files, the clock
gate model ``tb/cells/ICGx1_ASAP7_75t_R.sv`` and the SRAM models of ``rtl/macro``.

``tb/scan/tbu_slice_scan_tb.sv`` drives the 16 chains of the slice netlist. ``tb/scan/tbu_scan_tb.sv``
drives the 144 chains of the top netlist, in which each of the eight ``tbu_slice`` instances is
the slice netlist, so chains 0 to 127 run from the top's scan inputs through the top's buffers
into a slice and back out. Both benches hold ``scan_en`` and ``test_mode`` at 1, the resets
released and every other input at 0, and drive one 100 MHz clock (at the top on ``clk`` and
``pclk``). Each chain gets its own pseudo-random sequence for 1,100 cycles. The delay of a chain
is the number of cycles after which its output repeats its own input, unchanged or inverted, to
the end of the run.

``scripts/scan_trace.tcl`` traces each chain back from its scan output through flops, buffers
and inverters, at the top also through the slice's traced chains, and follows each flop's clock
pin back to its clock port. A chain passes when all of the following hold:

* the pattern arrived after exactly the traced number of flops, with the traced polarity (each
  flop drives its successor from ``QN``, so a chain with an odd count of flops and inverters
  inverts)
* it holds at most 500 flops and starts at the scan input of its own number
* its flops are on one clock, and its last flop is not a synchronizer's first stage
* at the top, chain ``16s + c`` runs through chain ``c`` of slice ``s`` and no flop of the top,
  and chains 128 to 143 run through no slice

Every flop of the slice and of the top must also lie on a chain. The check prints ``MEASURE scan``
(slice) or ``MEASURE scan_top`` with the longest chain, and its report is
``build/measure/scan/scan.rpt`` or ``build/measure/scan/top/scan_top.rpt`` (``build/measure_b``
for stepping B).

On commit 14a9f61, with the layouts of runs second-layouts (slice), stepping-b-eco (stepping-B
slice) and fifth-layouts (top, which both revisions share), every chain passed:

=========== ====== ======================================== =================================
revision    chains chains and flops                         inverting chains
=========== ====== ======================================== =================================
base        144    slice chains 416 (chain 15: 415); top    chain 15 of each slice
                   chains 128 to 141 452, 142 446, 143 254
                   (``pclk``); longest 452
stepping B  144    slice chains 0 and 2 421 and 423, 3 to   chains 0, 2 and 15 of each slice
                   14 416, 15 415; top chains as the base;
                   longest 452
=========== ====== ======================================== =================================

On the tops of run stepping-b-top-eco (the base top of run sixth-layouts, built from base inputs,
and the stepping-B top made by ECO on a copy of it), ``make measure-scan measure-scan-top`` and
the same with the stepping-B variables of ``measure-b`` passed with the same chain lengths:
``MEASURE scan 416`` and ``MEASURE scan_top 452`` for the base, ``MEASURE scan 423`` and
``MEASURE scan_top 452`` for stepping B (7,028 top flops, all on chains). The clean run
release-1.1 (``runs/release-1.1.rst``) gave the same four lines on the same layouts, in
``make measure`` and ``make measure-b``.

The top's bench takes 3.5 to 4.5 minutes and at most 3.9 GB to build (``-j 4``) and 0.6 s to run,
and it is built again only when a netlist changes. Verilator's scoped data-flow optimization is
turned off (``-fno-dfg-scoped``) because it took 1,063 s of a 1,201 s build. A build with it gave
the same delay and polarity on every chain.

Two faulty layouts show the check failing. ``MEASURE_SCAN_TOP_EDIT`` names a script that
``scripts/def_netlist.tcl`` runs on the top's layout before it writes the netlist::

   make measure-scan-top MEASURE_DIR=build/measure_swap \
     MEASURE_SCAN_TOP_EDIT=tests/cases/scan_chain_swap/edit.tcl
   make measure-scan-top MEASURE_DIR=build/measure_gate \
     MEASURE_SCAN_TOP_EDIT=tests/cases/scan_gate_enable/edit.tcl

=============================================== ==================================================
fault (on the base top, commit cee3000)         result
=============================================== ==================================================
``scan_chain_swap``: the 200th flops before     chains 130 and 131 traced as starting at each
``scan_out[130]`` and ``scan_out[131]`` take    other's scan input, pattern never arrived;
each other's scan input                         ``MEASURE scan_top 452 500 FAIL``
``scan_gate_enable``: the test enable of the    every trace intact; chains 133 to 139: pattern
``rp_merge`` clock gate taken from its          never arrived; ``MEASURE scan_top 452 500 FAIL``
functional enable
=============================================== ==================================================

Make exits with 2 in both. The simulation is zero-delay, so it shows the order, polarity and
clocking of each chain, not its timing in mode ``shift``, which the sign-off command's timing
checks cover.

Flat timing
-----------

``make measure-flat`` (and ``make measure-b`` for stepping B) times the top with the slice's
netlist and parasitics in each of the eight instances, in modes ``func`` and ``shift``, setup at
SS and hold at SS and FF. It judges paths between registers and the top's port paths, each at a
slack of at least 0, and prints ``MEASURE flat`` with the worst of them. The ports count from
the top's registers and their mean clock arrival, as in the top's own sign-off run
(``doc/integration.rst``, Timing and sign-off). The check also fails where more than one driver
in a hundred carries no parasitics, or where the clock still reaches the slices' registers while
the constraints are read. Only drivers with a load count there: the open outputs of the spare
gates and of the unused tie cells, and the inputs that a level leaves unread, have no wire to
annotate and are counted apart (9,978 of 379,682 drivers in the layouts of run spares-top, 2.6%,
which failed the bound before the count took loads into account). A driver that the
annotation report lists and the script cannot find fails the check. The same count, tried on
the slice's final netlist of run spares-slice alone, gives 0 drivers with a load and no
parasitics (and 1,120 without a load) with the slice's SPEF read, and 41,162 without it.

``MEASURE_FLAT_EDIT`` names a script that runs after each mode's constraints. One faulty budget
shows the check failing on a port path alone::

   make measure-flat MEASURE_DIR=build/flat-ports/budget \
     MEASURE_FLAT_EDIT=tests/cases/flat_port_budget/edit.tcl

=============================================== ==================================================
fault (on the runs of release-1.1, run          result
flat-ports)
=============================================== ==================================================
``flat_port_budget``: the AXI read-data inputs  setup at SS -8.6 ps on ``m_axi_rdata[255]``, paths
take 520 ps outside the unit instead of 500 ps  between registers +28.0 ps;
                                                ``MEASURE flat -8.571411 0 FAIL``
=============================================== ==================================================

Make exits with 2.

Spare cells
-----------

``make check-floorplan`` (``scripts/check_floorplan.tcl``) holds a placed level to its floorplan
and scan targets, and CI runs it on the first placed slice (``make ci-flow``). With
``SPARE_CHECK=1`` (the slice's settings in ``flow/flow.mk``) it also checks the spare cells of
the specification (Tile binning unit: specification, section Spare cells), each line PASS or
FAIL:

* every grid group holds a NAND2, a NOR2, an AND2 or OR2, an AOI21 or OAI21, an AO21, AO32 or
  OA22, an inverter, a buffer and one or two scan flops
* each area of ``SPARE_DENSE_AREAS`` (``port fifo walker zstate``) has a dense group
* the reserved flops of each clock (``SPARE_RESERVED``: 1 on ``clk``, 4 on the FIFO's gate,
  5 on the walker's, 2 on the tile gate) are there, each with its clock pin traced back through
  the tree's buffers and inverters to that clock gate or port
* every spare gate is ``dont_touch``, with every input on its group's tie net and its output on
  no net; every tie cell drives its group's net, and both are ``dont_touch``
* every spare flop is free (not ``dont_touch``), has D on its group's tie net, SE from
  ``scan_en``, its clock from ``clk`` or a clock gate, and lies on a scan chain
* every spare is fixed and lies outside the band of ``SPARE_PIN_BAND`` um along each edge that
  holds pins

``FLOORPLAN_EDIT`` names a script that the check runs on the database before it checks. Two
faulty inputs show the spare checks failing, on the placed slice of run spares-slice::

   make check-floorplan FLOORPLAN_EDIT=tests/cases/spare_reserved_clock/edit.tcl
   make check-floorplan FLOORPLAN_EDIT=tests/cases/spare_gate_loose/edit.tcl

=========================== ========================================================================
fault                       result
=========================== ========================================================================
``spare_reserved_clock``    ``spare_rsv_clk_0`` clocked from the FIFO's gate, as a flop taken from
                            the FIFO's set would be (Design review, finding C2): ``FAIL spares: 0
                            reserved flops on clock clk (from clk), 1 wanted``, the flop named as
                            clocked from ``u_fifo_gate.u_icg``; every other line passes
``spare_gate_loose``        ``spare_fifo0_ao32_0`` and its tie net without ``dont_touch``, its input
                            A1 off the tie net: ``FAIL spares: 1038 gates and 78 tie cells, 3 not
                            dont_touch, not tied or with an output in use``, naming the tie, the
                            gate and its input
=========================== ========================================================================

Make exits with 2 in both. On the slice of run spares-slice the check passes after placement
(``3_place``) and after the clock tree (``4_cts``, every spare flop's clock pin traced through
the tree to its gate), and in CI's placed slice. It reads wire shapes for its routing-layer
lines, which the routed database does not give, so it does not run on ``5_route``.
