Run top-setup-gap: the top's worst setup path, flow against sign-off
====================================================================

Release 1.2's top signs off at +4.6 ps setup at SS, on ``m_axi_rdata[115]`` into
``u_rd_merge.r_beat[115]``, where the flow's final repair read +21.6 ps (release 1.1: +11.8 ps
against +20.6 ps). This run finds what the difference is made of, and takes it into the top's
final repair. Sign-off command 1.6d.

What the difference is made of
------------------------------

Material: the clean build of commit c1414db (run release-1.2): the flow's routed database
``5_route.odb`` and the top's whole sign-off run (``layout/final.odb``, ``parasitics/SS.spef``),
with the constraints of that commit. The path was timed in laypnr as the flow's final hook
(``flow/common/drt_post.tcl``) times it and in openroad as sign-off times it
(``scripts/port_path_timing.tcl``, which reproduces sign-off's +4.61 ps exactly), and one
ingredient was changed at a time:

======================================================================= ======== ==========
step                                                                    slack    change
======================================================================= ======== ==========
the flow's reading of the saved database: two corners, the flow's       +23.15   
extraction, constraints read before the extraction as the hook does;
the budgets' reference register ``spare_g14_flop_0``
the constraints read after the extraction, so that the reference is     +18.25   -4.90
picked on wired timing (``u_rp_merge.main_data[4][46]``)
the same reference, openroad reading the flow's extraction as SPEF      +18.95   +0.70
sign-off's extraction (``SS.spef``), the same reference                 +2.40    -16.55
the reference picked on sign-off's wires                                +4.61    +2.21
(``u_rd_merge.group_data[1][228]``): sign-off's reading
======================================================================= ======== ==========

* Extraction, 14.8 to 16.5 ps: 13.3 ps on the data path, two long wires from the east pins
  (``net12102`` +5.0 ps: 15.7 fF in sign-off against 14.0 fF, at the same resistance, and
  coarser RC segments; ``net1785`` +1.5 ps) and the cells that they load (+7.2 ps through load
  and slew); 1.3 to 3.0 ps on the clock.
* The reference register of the port budgets, up to 5 ps. Every register's late arrival lies
  43.9 +- 1.0 ps after its midway arrival, so the register that the constraints pick as the mean
  sets the slack of every input path of ``clk``. The flow's hooks read the constraints before
  the parasitics exist, and pick a register up to 5 ps from sign-off's pick; picked on wires, within
  2.2 ps.
* Equal in both readings (0 to 0.7 ps): the derates (5% each way, from the SDC), common-path
  credit (none on a port path), the libraries, the slice's view (not on the path), slew limits
  and the timer.
* Over the whole design the extraction difference is noise about zero, not a bias: on the 275
  input paths that the flow reads under +30 ps it is -0.5 ps on average (standard deviation
  6.6 ps, largest 14.8 ps), and on register paths the flow reads about 7 ps worse than sign-off.
  Sign-off's worst path is the tail of that noise on the long input wires. All 301 sign-off
  endpoints under +30 ps are input port paths; the worst register path is +30.2 ps.

So a late derate in the final repair would charge some 18,000 register paths for a tail that lies
on the input wires. The top's final repair takes it as a setup margin instead: 35 ps in place
of 20 ps (``ROUTED_SETUP_MARGIN``, ``flow/tbu/config.mk``), which covers the extraction tail
(up to 16.5 ps) and the reference pick (up to 5 ps) with about 13 ps to spare.

Layouts of the release-1.3 top
------------------------------

Each layout below is the top with the slices' branch gates (commit ed01d25 and after), built in
``build/tbu`` from release 1.2's slice, and judged by ``signoff run signoff/tbu.toml --only
slack`` (setup at SS and hold at FF, both modes).

===== ================================================ ================= =================
no.   layout                                           flow (routed)     sign-off
===== ================================================ ================= =================
1     pins by the pin placer, final repair margin 20   +21.6 / +2.9 ps   -1.9 / +11.2 ps
      ps                                                                 (setup missed on
                                                                         ``m_axi_bid[0]``)
2     as 1, with the input registers of the AXI,       global routing    --
      replay and primitive ports held in 30 or 40 um   overflowed beside
      strips along their edges                         the pins (twice)
3     pins from the pin table, margin 20 ps            +23.1 / +11.2 ps  +20.1 / +7.1 ps
4     as 3, margin 35 ps, hold margin 3 ps             +22.5 / +4.0 ps   +31.8 / -1.7 ps
                                                                         (hold missed in
                                                                         the shift mode on
                                                                         ``m_axi_rdata[102]``)
5     as 4, hold margin 12 ps                          +23.8 / +12.9 ps  +35.9 / +5.3 ps
===== ================================================ ================= =================

Layout 1 shows the noise that the analysis finds: the same scripts as layout 3 but for the pins
gave -1.9 ps, layout 3 +20.1 ps. Layout 2 (a hook that put the registers that take the ports into
regions along the edges, to shorten the long input wires) is not kept: its global routes
overflowed at the band's corners beside the pins, with 270 east and 198 west registers in the
strips. In layout 4 the repair sped up input paths by taking out their hold cells, and one of
them then missed hold in the shift mode, which the flow does not time; the final repair's hold
margin is raised to 12 ps for that.

Layout 5 is the top of commit that follows this record (``flow/tbu/config.mk``: final repair
margins 35 ps setup and 12 ps hold); its sign-off reading, +35.9 ps setup at SS, is the finding's
goal of at least +10 ps with the margin that the analysis asks for. The flow's own final reading
stays near +23 ps: the repair reaches the margin on the input paths that sign-off reads worst
only in part, and the rest of the gain is the reference pick and the extraction tail, which the
flow does not see.
