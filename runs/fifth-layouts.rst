Fifth layouts
=============

The top of the fourth layouts, with the stepping-B slice of run stepping-b-eco in place of the
base slice, failed setup in a sign-off run of ``signoff/tbu_b.toml`` (from the clean checkout,
stopped after its timing checks)::

   FAIL  slack  setup/func/SS: -0.025214 ns (at least 0), u_bcast.group_data[1][289]$_DFF_P_/QN
                to g_slice[3].u_slice/bc_data[289]; 2 of 18948 endpoints miss, by 0.03942 ns in all

The base slice does not read ``bc_data[289]``: its timing view has no arc at that pin, so the
top's flow never timed the broadcast of that bit, and its wires to slices 3 and 7 were left as
routed. The stepping-B slice registers the bit like bit 288, and its view times it.

The top is now timed and routed against the stepping-B slice's views (``SLICE_VIEWS`` in
``flow/tbu/config.mk``), which time every input that either revision reads and hold the one
shape that the change adds at the ``bc_data[289]`` pin; the base slice's GDS goes into the base
top's GDS. One top layout serves both revisions, and each revision's top is signed off against
its own slice's views (``signoff/tbu.toml``, ``signoff/tbu_b.toml``). ``make layout-top`` now
follows ``layout-slice-b``.

Figures
-------

``make synth-top floorplan-top place-top report-place-top cts-top report-cts-top route-top
report-route-top final-top``, commit 409d1a8; the flow's reports read the base slice's views:

============ ========= ========= ======= ========= ==========================================
stage        WNS (ps)  TNS (ps)  hold    cells     note
============ ========= ========= ======= ========= ==========================================
placed       +38.3     0         +1.2    37,517    hold before its repair
clock tree   +5.5      0         +10.0   38,910
routed       +27.4     0         +11.3   41,143    global route: edges over the adjusted
                                                   capacity only (1,051 tracks on 970 edges,
                                                   none short of tracks), no router violations;
                                                   static nets: 387 repaired with 388 buffers
============ ========= ========= ======= ========= ==========================================

``signoff run ... --only slack,electrical`` then passed on both revisions' tops, with setup
+18.0 ps at SS and hold +12.1 ps at FF on each (``build/signoff/tbu.l5``,
``build/signoff/tbu_b.l5``).

Sign-off
--------

Run release-1.0 rebuilt this top from a clean checkout (the same DEF: the placed slack, the
sign-off figures and the routed picture repeat) and signed it off whole with both slices
(``runs/release-1.0.rst``): SIGNOFF PASS for ``signoff/tbu.toml`` and ``signoff/tbu_b.toml``,
29 checks passed each, setup +18.0 ps at SS, hold +12.1 ps at FF, static drop 0.66% on
``VSS``, clock-pin slew 27.3 ps at TT, no pin over the slew or capacitance limits in either
mode. Against the fourth layouts' whole run (+11.8 ps, +11.5 ps) setup gained 6.2 ps and hold
0.6 ps. Flat timing across both levels read setup +33.6 ps and hold +10.6 ps in both revisions.
