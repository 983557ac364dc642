Idle power
==========

The specification limits the standard-cell power of the idle unit to 15% of its power at full
load. ``make measure-idle`` measures that ratio for the whole unit, the top and its eight slices
together: the routed top of run fourth-layouts with the routed slice of run second-layouts in
every slice instance, on the netlists (``layout/final.v``) and typical-corner parasitics
(``parasitics/TT.spef``) of the two whole sign-off runs, ``build/signoff/tbu`` and
``build/signoff/tbu_slice``. Both runs passed sign-off. The check first compares each run's
``layout/final.def`` with the flow's final DEF (``build/tbu/final/tbu.def`` and
``build/tbu_slice/final/tbu_slice.def``) and fails on a run of an older layout. The figures below
come from ``make measure-idle`` at commit aa56743 (``scripts/measure_idle.sh``,
``scripts/measure_power.tcl``); the report is ``build/measure/idle/idle.rpt``.

Activity
--------

The bench run ``workload`` is simulated at gate level: the routed top netlist, with the routed
slice netlist in each of its eight slice instances, on cell models written from the typical
Liberty files, with zero delay. The simulator builds this model in about 12 minutes (9 of them in
its single-threaded conversion), once for each new netlist, and a run then takes 15 seconds, so
the RTL slices with mapped activity were not needed. The run passes on the netlists with the same
pass events as on the RTL: clear done at cycle 1023, the first bin pass done at 3628, replay done
at 14860. Two more runs write one SAIF file each:

========== ======================== ======== ==============================================
window     time (ns)                cycles   part of the run
========== ======================== ======== ==============================================
full load  1029.988 to 3197.953     2,385    the first bin pass, less 110 cycles at each end
idle       13527.829 to 13645.090   129      from 22 cycles after replay done to the end
========== ======================== ======== ==============================================

Every net of the top (46,223) and of each slice (40,741) is traced in its own scope
(``tb/power/trace.vlt``). The timer's ``read_saif`` takes a scope only and looks the names up as
cell pins, while the bench records nets, so ``scripts/measure_power.tcl`` sets each net's activity
on the net's leaf pins, at the top and then under each slice instance (``g_slice[0].u_slice`` to
``g_slice[7].u_slice``). The slice's parasitics are read into each instance with
``read_spef -path``. Every net of every level was annotated (100.0%). Since release 1.2's tie-cell
revision field, the simulator folds the top's 32 revision tie nets into constants and leaves them
out of the file; the script sets a net that a tie cell drives to no toggles and the cell's level,
and any other net missing from the file still fails the check (a copy of the full window's file
without ``apb_pwdata[13]`` gave "no activity for 1 nets", on the layouts of run spares-top, where
the check gave an idle ratio of 9.91%). Each window takes one timer
session of about 11 minutes, and the two run side by side. The whole check took 14 minutes with
the model built, and about 26 minutes when it builds the model first.

Results
-------

Standard-cell power in mW at TT. The idle columns split the idle power into the clock tree
(dynamic power of its buffers, inverters and clock gates), the registers on a running clock
(dynamic) and the leakage of all cells.

==================== ========= ======= ======= ========== ========= =========
level                full load idle    ratio   clock tree registers leakage
==================== ========= ======= ======= ========== ========= =========
top                  14.597    1.935   13.26%  1.128      0.677     0.124
g_slice[0].u_slice   15.264    1.514   9.92%   0.549      0.926     0.039
g_slice[1].u_slice   16.545    1.514   9.15%   0.549      0.926     0.039
g_slice[2].u_slice   16.625    1.514   9.10%   0.549      0.926     0.039
g_slice[3].u_slice   16.547    1.514   9.15%   0.549      0.926     0.039
g_slice[4].u_slice   16.493    1.514   9.18%   0.549      0.926     0.039
g_slice[5].u_slice   16.364    1.514   9.25%   0.549      0.926     0.040
g_slice[6].u_slice   16.362    1.514   9.25%   0.549      0.926     0.040
g_slice[7].u_slice   16.428    1.514   9.22%   0.549      0.926     0.039
slices summed        130.628   12.110  9.27%   4.391      7.405     0.315
unit                 145.225   14.046  9.67%   5.519      8.082     0.439
==================== ========= ======= ======= ========== ========= =========

All 71 clock gates, 7 in each slice and 15 at the top, stay closed through the idle window. The
parts of each window add up to the timer's own total within 0.02%. The report ends with::

   clock gates closed in the idle window: 71 of 71
   MEASURE idle_ratio 9.67 15 PASS

============================================== ================ ================
measurement                                    scope            idle / full load
============================================== ================ ================
before: slice netlists under the RTL top       slice 0          9.9% (estimate)
after: top and slice netlists                  top and 8 slices 9.67%
============================================== ================ ================

The check was seen to fail on bad inputs: with ``MEASURE_IDLE_LIMIT=1`` the same figures end in
``MEASURE idle_ratio 9.67 1 FAIL`` and make exits 2, and a top run of an older layout
(``build/signoff/tbu.layout3``) fails before the simulation with "was not run on
build/tbu/final/tbu.def".

Estimate. The SRAMs have typical-only views, which give the capacitance of their input pins and
the slew of their outputs. The standard cells on an SRAM pin's net take 3.229 mW of the full-load
figure (2.2%) and 0.004 mW of the idle figure, and these parts are estimates. The SRAMs themselves
(98.051 mW at full load, 4.125 mW idle, from the same views) are left out of the ratio.

Where the idle power goes
-------------------------

Of the unit's 14.05 mW idle, 8.08 mW (58%) are registers on a running clock, 5.52 mW (39%) the
clock tree that feeds them, and 0.44 mW (3%) leakage. In each slice, 694 registers run on the
clock ahead of the root gate, because the port input registers and the command and configuration
logic use the ungated clock:

================== ========================== ========= =========
level              registers                  count     idle (mW)
================== ========================== ========= =========
each slice         ``bc_data_q`` (broadcast)  264       0.352
each slice         ``r_data_q`` (read data)   256       0.341
each slice         ``u_slice_ctl``            61        0.081
each slice         configuration, command,    113       0.152
                   slice number and others
top                ``u_setup`` (input)        234       0.315
top                ``u_cmd_ctl``              210       0.280
top                ``u_rst_ctl``              32        0.043
top                ``u_apb_regs`` (``pclk``)  254       0.031
top                merges and broadcast       6         0.008
================== ========================== ========= =========

The slice's clock tree in idle (0.549 mW) is the branch from its clock pin to these registers and
the clock pins of its gates. The top's (1.128 mW) is the spine trunk to the eight slice pins, the
leaves to its own running registers and the ``pclk`` tree.

What gates nearer the root would gain. With no clock tree and no register on a running clock the
unit would idle at 0.445 mW (0.31%), which bounds every gating scheme; the gates themselves and
the logic that wakes them come on top.

* A gate in each slice for ``bc_data_q`` and ``r_data_q``, enabled by the broadcast and read valids
  a cycle ahead from the spine, stops 0.69 mW of registers in each slice: 5.5 mW for the unit, so
  the ratio falls to about 5.9%, and further with the leaf buffers that feed only these registers.
* One gate for each slice's branch in the spine, in place of the slice's root gate, enabled by the
  top while a command is pending or running, a record or credit is in flight, a read or write is
  outstanding, or reset is on, stops the slice's whole branch and its running registers: 11.8 mW,
  to about 1.5%. The enable must then be computed in the top a cycle ahead and reach the spine's
  gates within the spine's hop budget (545 ps, in the specification's slice port budgets), so it
  joins the spine's critical paths.
* At the top, gating ``u_setup``'s input register from ``prim_valid`` and ``u_cmd_ctl`` from the
  synchronized command would stop a further 0.6 mW and part of the top's 1.13 mW of trunk and
  leaves.

Not measured
------------

* The simulation has zero delay, so neither window holds glitch power. Glitches add to the full
  load, so the ratio, if anything, is overstated.
* The idle window is the 129 cycles left at the end of the bench run. Every gate is closed there
  and only the clocks run, so its power is steady; it holds about 12 ``pclk`` cycles.
* The kit has no Liberty model of the decap, fill and tap cells, so their leakage is counted in
  neither window.
* The full-load window is a bin pass. The visibility and replay passes were not measured.
