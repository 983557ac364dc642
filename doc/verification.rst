Verification
============

The top-level bench (``tb/tbu_tb.sv``) drives ``tbu`` through its ports only and compares
every memory write and every replay record with the reference model (``model/tbu_model.py``),
whose expected results for each run are generated into ``tests/cases/`` by
``model/gen_cases.py``. The same bench tests the slice where it stands, as
``dut.g_slice[0].u_slice`` and its seven copies.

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
============================== ====================================================================

Runs
----

Each run is selected by ``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL``.

=================== =================================================================================
run                 what it covers
=================== =================================================================================
``workload``        1,200 thin one-tile-per-slice primitives (5 x 4 and 4 x 5 tile boxes) and
                    occluders at full rate; prints ``single_tile_cycles_per_prim``; its activity
                    gives the power figures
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
=================== =================================================================================

Mutants
-------

The sign-off command draws mutants of the RTL; the bench must catch at least 26 of 30 over all
modules and 14 of 20 in control logic. The slice level catches 28 of 30 and 20 of 20, the top
29 of 30 and 17 of 20 (``signoff run ... --only coverage,mutants``, commit d9ac593). The
survivors, and why no test reaches them:

================================================ ===================================================
survivor                                         reason
================================================ ===================================================
state bank write data bit 2 stuck at 0           occluder bit 2; only occluder bits 23:16 reach an
                                                 output, and a lower bit never changes them
``read_count != 0`` inverted in the root gate    reads are outstanding only during a pass, which
enable                                           keeps the gate open anyway; power only
``next_flush`` stuck at 1                        clocks the blocked tile pipeline during
                                                 visibility and replay; power only
reset value of the visibility scan address       the address while no state read is enabled
``vis_state_read`` stuck at 1                    extra state reads whose data no output uses
clock-gate test enable inverted                  shows only with ``scan_en = 1``, which functional
                                                 runs hold at 0
================================================ ===================================================
