Second layouts
==============

This run rebuilt both levels from the RTL after the write-queue change (commit 3fd423b and the
count fix after it), with the spine clock trunk, and ran the sign-off command's timing, layout
and deck groups on the slice and its timing and layout groups on the top
(``--only timing,layout,decks`` and ``--only timing,layout``).

Slice
-----

Every check of those groups passes: setup +42.2 ps at SS, hold +10.6 ps at FF, clock slew
26.8 ps at TT (limit 60), port skew 14 ps (limit 45), static drop 0.57% (limit 2.0%),
utilization 51.9% with 5,505 um2 of cells and 4,517 um2 of SRAMs in a 161.3 x 124.7 um die,
DRC and LVS clean::

   PASS  slack   setup/func/SS   0.042248 ns, slice_column[0] to u_wq.wr_addr[15]
   PASS  clocks  slew/func/TT    26.762 ps (at most 60)
   PASS  ir      drop            0.575 %

Top
---

Placement reads -87.4 ps with ideal clocks against the slices' views, which carry their own
insertion delay of about 285 ps. After the trunk the tree stage reads +27.5 ps and routing
+20.2 ps. The first sign-off of the routed top read::

   FAIL  slack       setup/func/SS      -0.001595 ns, m_axi_rdata[97] to u_rd_merge.r_beat[97]; 5 of 18940 endpoints
   FAIL  slack       min_period/func/SS -0.002423 ns, g_slice[0].u_slice/clk
   FAIL  electrical  slew/func/SS       17 pins over; worst g_slice[3].u_slice/test_mode 2.17 ns (at most 0.32)

and an earlier top run read a static drop of 1.26% against the top's 1.0%.

======================== ================================================ =========================================
failure                  cause                                            fix
======================== ================================================ =========================================
slew at the slices'      the ``test_mode`` port had no buffer and drove   port buffering extended to the static
``test_mode`` pins       all eight slices across the die                  test ports
minimum period at the    the slice's slow view gave a minimum period of   the slice repairs with a 15 ps setup
slice clock pin          911 ps against the 909 ps clock                  margin; its view now reads 902.7 ps
drop 1.26%               M7 straps at a 10.8 um pitch                     pitch halved to 5.4 um: 0.66%
setup at m_axi_rdata     input register far from the east port            met after the repairs above (+6.7 ps)
======================== ================================================ =========================================

The third top run reads::

   PASS  slack       setup/func/SS   0.006698 ns, m_axi_rdata[202] to u_rd_merge.r_beat[202]
   PASS  ir          drop            0.656 %
   FAIL  electrical  slew/func/SS    4 pins over; worst _49043_/A1 0.7626 ns (at most 0.32)

The four remaining pins hang on an INVx1 on the inverted ``test_mode`` that drives 165 um of
wire from the reset control to the APB registers. The next run extends the port buffering to
the whole ``test_mode`` cone.

Not checked in these runs: the function and logic groups at either level (gate-level
simulation, equivalence, crossings), the project group, and DRC and LVS at the top.
