Release 1.2: the clean make signoff
===================================

Both revisions of release 1.2 built from a clean clone and signed off by ``make signoff``: the
base with spare cells at both levels and the tie-cell revision field, and stepping B as a change
in metal alone at both levels. Sign-off command: ``signoff 1.6d`` (``signoff --version``, and
the ``version`` of every ``report.json`` of this run). The release runs (``make release``) have
not been made yet; release 1.1 stays the released design until they pass.

The run
-------

A clean clone of commit a9ed2ac, with ``build/`` a link to an empty folder, ran from 12:46::

   make -j4 signoff SIGNOFF_SLOTS=2 SIGNOFF_JOBS=7 SIGNOFF_RECORD=1

One change was made to the clone while the command ran. At 13:27, while the stepping-B top's
whole run was going and before ``make`` had reached the measurements, the clone was moved on
(``git merge --ff-only``) to commit 4d02da3, whose only changes to anything that the command
runs are in the idle-power measurement (``scripts/measure_power.tcl``,
``scripts/measure_idle.sh``): the top's 32 revision tie nets, which the simulator leaves out of
its activity file, failed that measurement's check that every net has its activity (found on
the working checkout's layouts, which this run's equal byte for byte). The other changes of
those commits are documents. The command itself was not stopped or started again, and nothing
was run by hand in the clone.

A first clean run, of commit fe1a04c, had been started at 12:01 and was stopped at 12:45, after
both slices' whole runs had passed (``tbu_slice`` 28 passed, ``tbu_slice_b`` 29), because the
flat timing check of that commit counted the spare gates' open outputs as drivers without
parasitics and would have failed (fixed in commit a9ed2ac; ``doc/verification.rst``, Flat
timing).

The layouts were built in order: the base slice (GDS at 12:48), the stepping-B slice by its
metal-only ECO (12:49), the base top (12:54) and the stepping-B top by its metal-only ECO
(12:55). All four final DEFs equal, byte for byte, those of the working checkout from which runs
spares-slice, stepping-b-metal and spares-top were read. The two slices' whole runs went side by
side (reports at 13:10 and 13:11); the two tops' runs went one after the other, under the lock
``build/signoff.top``: the stepping-B top from 13:10 to 14:13, then the base top until 15:05.

Whole runs
----------

============ ================= =========== ==============================================
level        verdict           report      not applicable
============ ================= =========== ==============================================
tbu_slice    PASS, 28 passed   13:11       frozen, antenna, rebuilt, levels, faults, record
tbu_slice_b  PASS, 29 passed   13:10       antenna, rebuilt, levels, faults, record
tbu_b        PASS, 30 passed   14:13       antenna, rebuilt, faults, record
tbu          PASS, 29 passed   15:05       frozen, antenna, rebuilt, faults, record
============ ================= =========== ==============================================

``record`` is N/A in a recording run; the clone's ``runs/signoff.csv`` after the runs is the
one committed with this record.

Sign-off
--------

Slack is at SS for setup and at FF for hold; drop at TT with the workload's activity; power at
TT (SRAM part estimated).

============ =============== ======== ======== ======= ========= =========
level        whole run       setup    hold     drop    power     clock
                                                                 slew, TT
============ =============== ======== ======== ======= ========= =========
tbu_slice    PASS, 28 passed +31.6 ps +11.2 ps 0.52%   37.86 mW  26.3 ps
tbu_slice_b  PASS, 29 passed +31.3 ps +11.2 ps 0.53%   37.83 mW  26.3 ps
tbu_b        PASS, 30 passed +1.1 ps  +11.9 ps 0.66%   312.95 mW 27.8 ps
tbu          PASS, 29 passed +0.2 ps  +11.9 ps 0.66%   313.23 mW 27.8 ps
============ =============== ======== ======== ======= ========= =========

The stepping-B slice's ``frozen`` check against the base slice's final DEF: base layers, pins,
pin order, outline and clock tree 0 changes; 0 cells added, removed, resized or moved, 86 nets
routed again; ``eco_cells`` 0 (at most 300). The stepping-B top's: the same five items 0
changes, 0 cells, 25 nets routed again, ``eco_cells`` 0.

Both tops' worst setup path is the core resets' bound of one period from the port, into the
test-mode bypass of the reset synchronizer (``por_n`` to ``_30424_/A3``; ``runs/spares-top.rst``,
Sign-off checks); their worst ``clk`` paths are AXI read-data inputs near +11 ps.

Excerpts of the whole runs' reports (``build/signoff/NAME/report.json``, item texts)::

   tbu_slice     slack/setup/func/SS: 0.031588 ns (at least 0), u_bc_fifo.entry[0][155]$_DFFE_PP_/QN to u_walker.value[2][19]$_DFFE_PP_/D
   tbu_slice     slack/hold/func/FF: 0.011155 ns (at least 0), u_wq.tail_addr[2][9]$_DFFE_PP_/QN to u_wq.tail_addr[2][5]$_DFFE_PP_/SI
   tbu_slice     ir/drop/VSS: 0.52357 % (at most 2), 3.67 mV at clkbuf_leaf_7__07297_ (105.57, 122.58)
   tbu_slice     rtl/registers: 6581 of 6736 registers' next states proved equal to the RTL
   tbu_slice     drc/deck: ran 258 rules
   tbu_slice     lvs/shorts: 0 shorts
   tbu_slice_b   slack/setup/func/SS: 0.031334 ns (at least 0), u_bc_fifo.entry[0][155]$_DFFE_PP_/QN to u_walker.value[2][19]$_DFFE_PP_/D
   tbu_slice_b   slack/hold/func/FF: 0.011155 ns (at least 0), u_wq.tail_addr[2][9]$_DFFE_PP_/QN to u_wq.tail_addr[2][5]$_DFFE_PP_/SI
   tbu_slice_b   frozen/base_layers: 0 changes
   tbu_slice_b   frozen/clock_tree: 0 changes
   tbu_slice_b   rtl/registers: 6592 of 6746 registers' next states proved equal to the RTL
   tbu_slice_b   goals/eco_cells: 0 (at most 300)
   tbu_slice_b   drc/deck: ran 258 rules
   tbu_slice_b   lvs/shorts: 0 shorts
   tbu_b         slack/setup/func/SS: 0.001127 ns (at least 0), por_n to _30424_/A3
   tbu_b         slack/hold/func/FF: 0.011895 ns (at least 0), u_wr_merge.u_chain.stage_payload[3][139]$_DFFE_PP_/QN to u_wr_merge.u_chain.stage_payload[3][102]$_DFFE_PP_/SI
   tbu_b         ir/drop/VSS: 0.658 % (at most 1), 4.61 mV at g_slice[1].u_slice (253.998, 249.676)
   tbu_b         frozen/base_layers: 0 changes
   tbu_b         frozen/clock_tree: 0 changes
   tbu_b         rtl/registers: 6867 of 7093 registers' next states proved equal to the RTL
   tbu_b         levels/tbu_slice: build/signoff/tbu_slice_b/report.json says PASS
   tbu_b         goals/eco_cells: 0 (at most 0)
   tbu_b         drc/deck: ran 258 rules
   tbu_b         lvs/shorts: 0 shorts
   tbu           slack/setup/func/SS: 0.000212 ns (at least 0), por_n to _30424_/A3
   tbu           slack/hold/func/FF: 0.011895 ns (at least 0), u_wr_merge.u_chain.stage_payload[3][139]$_DFFE_PP_/QN to u_wr_merge.u_chain.stage_payload[3][102]$_DFFE_PP_/SI
   tbu           ir/drop/VSS: 0.65857 % (at most 1), 4.61 mV at g_slice[1].u_slice (253.998, 249.676)
   tbu           rtl/registers: 6867 of 7093 registers' next states proved equal to the RTL
   tbu           levels/tbu_slice: build/signoff/tbu_slice/report.json says PASS
   tbu           drc/deck: ran 258 rules
   tbu           lvs/shorts: 0 shorts

Measurements
------------

``make -j2 measure measure-b`` (15:06 to 15:45), ``make equiv-slice-final`` (15:45) and ``make
bench-netlist-b`` ran after the four whole runs, as ``make signoff`` runs them. Every
measurement passed for both revisions::

   MEASURE vt 11.08% 28% PASS            (top; slice 7.62%, unit 8.02%; the same in stepping B)
   MEASURE scan 422 500 PASS             (both revisions: 16 chains, 6,740 flops, longest 422)
   MEASURE scan_top 459 500 PASS         (every chain of the top's final netlist; both revisions)
   MEASURE xprop 0 0 PASS                (every control output known; both revisions)
   MEASURE idle_ratio 9.91 15 PASS       (14.610 of 147.475 mW; stepping B 9.90%, 14.610 of 147.541 mW)
   MEASURE flat 2.151184 0 PASS          (stepping B 2.176330)

The flat check's worst paths between registers are +28.1 ps of setup at SS (stepping B
+28.0 ps) and +11.2 ps of hold at FF; its worst port path is the core resets' bound above, at
+2.2 ps (the top's own sign-off reads +0.2 ps there). ``make equiv-slice-final``: EQUIVALENT.
``make bench-netlist-b``: the discard run (with case ``discard_first``) on the stepping-B top RTL
with all eight slices as the stepping-B slice's final netlist, BENCH PASS, and
``BENCH_NETLIST PASS``. ``make signoff`` ended at 15:49 with no error.

The clone's ``runs/signoff.csv`` after the four recording runs is committed with this record.

Pictures
--------

``runs/pictures/tbu_slice_spares.png`` (the base slice, every spare highlighted),
``runs/pictures/tbu_spares.png`` (the base top, the spares in the spine band) and
``runs/pictures/tbu_slice_b_spares_taken.png`` (the stepping-B slice, the 45 spares that its
change took) and ``runs/pictures/tbu_b_rev_ties.png`` (the stepping-B top, the revision field's
32 tie cells under the central channel) were drawn by ``make pictures-spares`` from the working
checkout's final DEFs, which this run built again byte for byte.

``signoff/pending`` is empty: nothing failed in this run. There is no ``tb/pending``.
