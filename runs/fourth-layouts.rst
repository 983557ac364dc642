Fourth layouts
==============

The top rebuilt from the netlist of the power-on fix (RTL of commit e4ad772), with three changes
to its flow; the slice of run second-layouts is unchanged.

Electrical: the test_mode net
-----------------------------

The whole run of the third layouts failed ``electrical`` on four pins behind an INVx1
(``_30435_``) on the buffered ``test_mode``. The flow buffered the static test nets once, on the
placement estimate after the clock tree, and then held every buffer and inverter of the cone
``dont_touch``, so that no later repair could touch them; the design repair of the global routes
was off. On the global routes of the rebuilt top the same net read::

   _46402_/A1     320.00 1233.14 -913.14 (VIOLATED)     max slew
   _30435_/Y       46.08   72.80  -26.72 (VIOLATED)     max capacitance

``flow/common/static_nets.tcl`` now finds the nets of ``test_mode`` and ``scan_en`` by query (the
port's net and those behind its buffers and inverters, 403 nets), holds every other net for the
call, takes the case analysis off the two ports and repairs these nets alone on the global
routes at both corners, with a 40% margin on the slew and capacitance limits for the detailed
routes and wires of at most 100 um (``repair_design -case_ports``). It found 211 slew and one
capacitance violation under the margin and inserted 388 buffers in 385 nets. The ``dont_touch``
marks are gone.

The flow's repair of the global routes
--------------------------------------

The top leaves out the flow's own design repair on the global routes
(``SKIP_INCREMENTAL_REPAIR = 1``). ``make probe-grt-repair-top`` (``scripts/probe_grt_repair.tcl``)
runs that repair once on the clock-tree database of this layout, as the flow would, and writes
nothing back. Before it, one pin broke a limit (the ``test_mode`` net above, which the repair
could not reach under case analysis); the repair then reported::

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0037] Found 4027 long wires.
   [INFO RSZ-9972] Found 19810 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0039] Resized 12041 instances.
   [INFO RSZ-0038] Inserted 28274 buffers in 21354 nets.
   [WARNING RSZ-9976] Among hardened blocks, switching neighbours may throw wires with edges
     over 113.201. 144 pin(s) have such: wire44373/A has 178.180.
   worst slack max -483.18

So the repair buffers nets into and over the slices for sharper edges against the switching of
neighbouring wires, a rule of the repair's own that no Liberty or SDC limit asks for, and setup
falls from +16.7 ps to -483 ps. The same probe on the clock-tree database of the third layouts
gave 1 slew violation, 19,805 such nets, 28,115 buffers in 21,241 nets and -518 ps. The repair
stays off; the only net over a limit is repaired by ``static_nets.tcl``.

Placement
---------

The placed top read -145.8 ps in the third layouts. The worst paths were the top's own broadcast
and merge paths across the die (``u_wr_merge.b_bad`` to ``b_error[3]``, through eight buffers in
a row), and the figure was that of the unrepaired netlist: the flow's placement repairs
only slew and capacitance, and the first setup repair came after the tree. The slices' views do
not make placed timing late: with ideal clocks the timer takes a slice's clock pin to come its
view's insertion delay early, so that the registers inside it are clocked with the top's::

   -236.08  672.92   clock network delay (ideal)      (at g_slice[4].u_slice/clk)

A first try gave the top's registers the slices' mean insertion delay (261 ps) as planned
latency. Against that model the placed top read -337.6 ps, on paths into the slices, since the
latency was then counted twice; it was taken out. ``flow/tbu/place_repair.tcl`` (the placement's
``POST_RESIZE_TCL``) now repairs setup on the placement estimate before legalization.

Figures
-------

``make synth-top floorplan-top place-top report-place-top cts-top report-cts-top route-top
report-route-top final-top`` (8 threads), commit eeef406:

============ ========= ========= ======= ========= ==========================================
stage        WNS (ps)  TNS (ps)  hold    cells     note
============ ========= ========= ======= ========= ==========================================
placed       +43.7     0         +1.2    36,893    hold before its repair
clock tree   +16.7     0         +7.0    38,355
routed       +20.6     0         +11.4   41,241    global route: edges over the adjusted
                                                   capacity only (911 tracks on 847 edges, none
                                                   short of tracks), no router violations
============ ========= ========= ======= ========= ==========================================

Placed setup now lies 23 ps (2.5% of the period) above the routed figure, against 166 ps below
it before.

Flat timing
-----------

``measure-flat`` read hold -8.4 ps at FF on the third layouts. Read again path by path, the
worst path (``u_rst_ctl.slice_reset[7]`` to ``u_wr_merge.wdata[50]/SI``) carried 2.2 fF on the
trunk net ``clk_trunk_root_r1_out`` in the flat reading and 27.2 fF in the top's own: the flat
timer kept one set of parasitics a corner, which each ``read_spef`` replaced, and 321,630 of
364,873 drivers carried no wire (``report_parasitic_annotation``). Neither a driving cell in the
views (the views' SDC has none: ``build/tbu_slice/views/views.sdc``) nor the scan path's case
analysis was the cause. The flat script now reads in the place and route tool, whose
``read_spef -path`` adds each slice's parasitics to the top's, and fails where more than one in a
hundred drivers carries none. On the same third layouts it then read (430 drivers bare, all
without wires)::

   func setup SS: worst slack 30.7 ps between registers, PASS
   func hold FF:  worst slack 10.6 ps between registers, PASS
       worst path g_slice[3].u_slice/u_walker.remaining[3] -> .../u_walker.remaining[1]/SI
   MEASURE flat 10.623779 0 PASS

and the path above reads +24.5 ps, slice 6's ``rd_valid`` to ``u_rd_merge`` +68.0 ps.

Sign-off
--------

``signoff run signoff/tbu.toml --record`` on this layout (the slice of run second-layouts as its
macro): SIGNOFF PASS, 29 checks passed, none open; ``frozen``, ``antenna``, ``rebuilt`` and
``faults`` not applicable::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  levels       1 of 1 items passed
   figures: setup_slack_ns=0.011798 hold_slack_ns=0.011526 power_mw=312.09 die_area_um2=2.149e+05
   SIGNOFF PASS tbu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is 4.2 ps below the +16.0 ps of the third layouts, hold 0.5 ps below. ``make measure-flat``
on the whole runs of both levels then read (431 of 366,077 drivers bare)::

   func setup SS: worst slack 28.0 ps between registers, PASS
   func hold FF:  worst slack 10.6 ps between registers, PASS
   shift hold FF: worst slack 10.6 ps between registers, PASS
   MEASURE flat 10.623779 0 PASS

With ``MEASURE_SLACK_LIMIT=20`` the same check fails (``MEASURE flat 10.623779 20 FAIL``), and its
first version of the annotation test, which allowed one bare driver in a thousand, failed on the
430 drivers that have no wire at all.
