First layouts
=============

The first run took the slice from synthesis to routing and the top through placement and a
trial clock tree, with the RTL of commit 64a1900 (slice) and the top RTL as it was being
finished.

Slice. Synthesis gave 28,549 cells with 6,068 registers. The floorplan at a core utilization
of 44% (sized so that scan, taps, the tree and repair bring the final layout near 52%) placed
at +37.2 ps and routed at +21.5 ps setup (SS) and +10.6 ps hold (FF), 51.3% utilization and
no router violations. Two faults of the flow were found and mended: the floorplan's repair sized
thousands of cells into the barred ``*xp*`` cells, and the slice's clock pin lay off the routing
track and blocked global routing.

Top. Placement with the slices as hardened blocks reached -37.1 ps. A trial clock tree without a
trunk along the spine gave -171.5 ps and -10.6 ns TNS::

   startpoint  u_setup.stage1_*     (multiplier stage)
   endpoint    u_setup.stage2_*
   slack       -171.5 ps, SS, after the trial tree

The stock tree builder put the spine registers about 300 ps away from the slices' insertion
delay. The next run adds a trunk balanced to each column and delays the spine leaves to match
the slices' views.

Not checked in this run: sign-off of either level, scan flush, power.
