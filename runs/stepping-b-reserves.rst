Stepping-B reserves of the base slice
=====================================

Before the stepping-B change is made on the routed base slice, its reserves are read off that
layout: setup slack of the bypass loop, placement density where the new cells go, free sinks on
the clock leaves that the new flops join, and scan chain lengths. ``make reserves-b`` runs
``flow/stepping_b/reserves.tcl`` on ``build/tbu_slice/results/asap7/tbu_slice/base/5_route.odb``
at SS, with the parasitics of the slice's sign-off run (``build/signoff/tbu_slice``), and writes
``build/stepping_b/reserves/reserves.txt``. Every reserve holds. The base layout is unchanged.
The same script, run again on the routed base slice of run release-1.0 with the parasitics of
that run's slice sign-off (``build/signoff/tbu_slice/parasitics/SS.spef``), gave every figure
below again, to the last digit.

The change needs twelve flops, not six
--------------------------------------

The base synthesis drops registers that nothing reads, so the discard bit that the RTL carries
in the broadcast record has no flop in the base netlist at any stage. Synthesis of the patched
RTL (``make synth-slice-b``) adds these twelve registers to the 6,655 of the base:

================================ ===== =================================================
register                         flops beside (same field, depth test)
================================ ===== =================================================
``bc_data_q[289]``               1     ``bc_data_q[288]``
``u_bc_fifo.entry[0..3][265]``   4     ``u_bc_fifo.entry[0..3][264]``
``u_walker.discard``             1     ``u_walker.depth_test``
``u_walker.queue[0..3]`` discard 4     the queue entries' depth-test bits
``u_zstate.capture_discard``     1     ``u_zstate.capture_depth_test``
``u_zstate.update_discard``      1     ``u_zstate.update_depth_test``
================================ ===== =================================================

The reserves below are therefore judged for twelve flops. Each new flop goes beside the
register that holds the depth-test flag at the same stage, since the discard flag travels with
it through every stage.

Figures
-------

================================================ =============== =============== =====
reserve                                          measured        limit           holds
================================================ =============== =============== =====
bypass loop setup slack at SS, occluder bits     +137.3 ps       at least 40 ps  yes
bypass loop, whole written state word            +51.5 ps        at least 40 ps  yes
bypass loop, forwarded word into update          +290.5 ps       at least 40 ps  yes
bypass loop, state SRAM inputs                   +139.8 ps       at least 40 ps  yes
density between the state banks                  6.6%            below 65%       yes
density in 10 um around the depth-test registers 40.9 to 57.7%   below 65%       yes
free sinks on the six leaves of those registers  20 to 27        12 flops in all yes
clock-pin slew on those leaves (SS)              27.9 to 33.6 ps 60 ps at TT     yes
longest scan chain                               416             at most 500     yes
================================================ =============== =============== =====

The limits come from these sources. ``flow/stepping_b.mk`` passes each to the script
(``SLACK_TARGET_PS``, ``DENSITY_LIMIT_PCT``, ``DENSITY_WINDOW_UM``, ``NEW_FLOPS``,
``CLOCK_SLEW_LIMIT_PS``, ``SCAN_CHAIN_LIMIT``).

=============== ====================================================================================
limit           source
=============== ====================================================================================
40 ps           Tile binning unit: architecture plan, section 7 (Stepping B), which the
                specification repeats (section Stepping B, Reserves of the base slice)
65%             the same sections, as density "around ``zstate``". The 10 um window around each
                depth-test register is the project's own reading of "around", because placement
                put those registers south of the state banks, where the new flops go
12 flops        the same sections reserve room for three more sinks, for a first estimate of three
                flops; the change needs twelve (specification, section Stepping B), so the leaves
                are judged for twelve
60 ps           the sign-off limit on clock-pin slew at the typical corner (60 ps for ASAP7, check
                ``clocks`` of the sign-off command). No document of the project sets a slew reserve
                for the change; the slew is read here at SS, where it is highest, so the reading is
                stricter than that limit
500 flops       the statement of work (Requirements: tile binning unit with early-Z visibility),
                section Targets; the specification's 497 (section Scan) leaves three places for the
                change
=============== ====================================================================================

The occluder bits (``u_zstate.write_state[23:0]``) are the endpoints of the loop that the change
touches: update stage, 24-bit depth compare against the forwarded occluder, select, write
register. Their worst path runs from ``u_zstate.update_zmax[1]`` to ``write_state[17]`` with
137.3 ps to spare. The tightest part of the loop is the rest of the written word (offset and
count, 51.5 ps at ``write_state[40]``), which the change does not touch. The sign-off run read
the occluder bits at +142.6 ps; the report's own timing is a few picoseconds more pessimistic.

The channel between the state banks holds almost no logic (6.6%), because placement put the
state pipeline's registers near the walker, south of the banks, where the depth-test registers
stand between (4.6, 46.2) and (21.7, 58.7) um. Density is therefore read in a 10 um window
around each of them, and the densest window is 57.7% (``u_walker.depth_test``).

The tree has 284 leaf nets with at most 46 sinks on one. The six leaves that clock the
depth-test registers carry 19 to 26 sinks, so 142 places are free there, and a new flop can join
the leaf of its neighbour in the same clock-gate domain. The sixteen chains hold 416 flops each
(one 415); the specification allows 497 before the change and the statement of work 500 after
it, so all twelve new flops would fit even on one chain.

Unchecked
---------

The clock-pin slew is read at SS, where it is highest, against the sign-off limit that applies
at TT. Hold is not one of the architecture plan's reserves and is not read here; the change's
own run reads it.
