Stepping-B top ECO and the base top from base inputs
====================================================

The base top built from base inputs alone (run sixth-layouts), and the stepping-B top made as
its own database by ECO on a copy of it (run stepping-b-top-eco). Both were run in a working
checkout, not a clean one, with sign-off command 1.6d; neither has had a whole clean sign-off
run yet.

Sixth layouts: the base top from base inputs
--------------------------------------------

``flow/tbu/config.mk`` reads the base slice's abstract and views (before, the stepping-B
slice's), ``layout-top`` no longer waits for ``layout-slice-b``, and the Makefile builds without
``eco/``. ``make layout-top`` (commit 8025e0c's flow) rebuilt the slice, whose final DEF and
views came out byte-identical to release 1.0's, and a new top. The same command in a clean
clone with ``eco/`` moved away and an empty ``build/`` built the same top DEF byte for byte,
in 6 minutes. Flow figures of the routed top (``make report-route-top``): setup +20.6 ps at SS,
hold +11.4 ps at FF, 41,241 cells (5,945 LVT, 29,835 RVT, 5,461 SLVT), 7,028 scan flops. The
cells' area, 5,719.0 um2, was read later by the same command on the release-1.1 build of this
layout, which gives the same cells, setup and hold.

The base top's whole sign-off run of this layout has not been made.

Stepping-B top: the ECO
-----------------------

``make final-top-b`` synthesises the patched top RTL (``build/stepping_b/top_synth/tbu.v``) and
runs ``flow/stepping_b/top_eco.tcl`` on a copy of the routed base top
(``build/tbu/results/.../5_route.odb``), with the stepping-B slice's views. From its log
(``build/stepping_b/top/eco/eco.log``; the ECO itself takes 15 s):

* Revision field: seven cells added beside the APB read-data registers (three OR4, NOR3 and
  OR3 decoding ``apb_paddr == 0x000``; AND2 on bit 0's read value, OR2 on bit 1's).
* The stepping-B slice's abstract has one M5 obstruction more than the base one, at the slice's
  bottom edge (the slice ECO's wire to ``bc_data[289]``). ``abstract_conflicts.py`` found 19
  top nets within 0.1 um of it over the eight slices; the shapes were held clear by routing
  obstructions and the 19 nets routed again. Without this step, an earlier ECO of this run left
  a top wire of ``cfg_vis_base[4]`` across that shape in slice 3: the sign-off check ``lvs``
  failed on a short between ``net4339`` and ``bc_data[289]`` of slice 3, which the report of
  the ``routing`` check placed on M5 at (513.648, 189.172).
* Broadcast of ``bc_data[289]``: at the global routes its slack to the slice pins read
  -51.6 ps (the base top leaves it untimed; the sign-off run of the ECO without sizing read
  -25.2 ps at SS into slice 3). Sizing the cells of the failing paths alone, one at a time,
  changed five buffers and inverters and gave +251.5 ps. A first attempt with
  ``repair_timing`` resized 19,221 cells across the top and was dropped.
* Detailed routing: 0 violations after five passes; 0 antenna violations.

Stepping-B top: sign-off in the working checkout
------------------------------------------------

``signoff run signoff/tbu_b.toml -j 4`` on that layout. Every check that ended passed, but the
bench-based ones, which ran against the bench before it learnt the revision field (it expected
``0x7B1A0001``): ``frozen`` (4 of 4, against the base top's final DEF: outline, pins, pin order,
clock tree), ``equiv`` (against the patched top's synthesis), ``rtl`` (against the patched RTL),
``slack`` (36 of 36: setup +11.9 ps at SS, at ``u_rd_merge.r_beat[255]``; hold +11.0 ps at FF;
``bc_data[289]`` into the slices +277.7 ps at SS), ``lvs``, ``routing``, ``ir``, ``power``,
``electrical``, ``clocks``, ``crossings``, ``sdc``, ``constrained`` and ``exceptions``. With
the bench that expects ``0x7B1A0002`` under ``+stepping=B`` (commit 3ee4ea4),
``signoff run signoff/tbu_b.toml --only bench,coverage,mutants,gatesim`` passed all four.

Not judged: ``drc`` was stopped at 284 of 436 windows to free memory for the clean run of
release 1.0.1, so ``levels``, ``goals`` and ``record`` were not reached either. The top's setup
margin, +11.9 ps, is below the +18.0 ps of release 1.0; the worst path is an AXI read-data input
of ``u_rd_merge``, not a path that the ECO touched.

Pictures: ``runs/pictures/tbu_sixth_routed.png`` (the base top of run sixth-layouts) and
``runs/pictures/tbu_b_routed.png`` (the stepping-B top after the ECO), drawn by ``make pictures``
from their final DEFs.
