Third layouts
=============

The gate-level simulation of the routed top (sign-off's ``gatesim``, run ``reset_sweep`` from
random start seed 3) failed::

   FAIL  gatesim  final/test=reset_sweep: fails from seed3: BENCH FAIL, after:
                  ERROR cycle 913: apb_irq raised with 1 AXI transfers outstanding

Every later write carried the data expected for the write before it. With the minimum 3-cycle
``por_n``, the AXI valids of the power-up state reached the L2 before the reset pipeline cleared
them, so the L2 accepted a spurious AW, W and AR. The RTL was changed after the freeze (commit
e4ad772): the synchronized power-on request now clears AWVALID, WVALID and ARVALID at once and
opens the merges' clock gates for that edge. The RTL bench reproduced the fault from random
starts (Verilator seed 4, four-state simulator seed 13) and passes 80 random starts after the
change.

The top was then rebuilt from synthesis; the slice was unchanged.

============ ========= ========= ======= ==========================================
stage        WNS (ps)  TNS (ps)  hold    note
============ ========= ========= ======= ==========================================
placed       -145.8    -658      +1.3    ideal clocks against the slices' views
clock tree   +6.4      0         +10.0
routed       +20.4     0         +11.4   global route: edges over the adjusted
                                         capacity only, no router violations
============ ========= ========= ======= ==========================================

The whole sign-off run of the top (``signoff run signoff/tbu.toml --record``) then passed every
check but one, with setup +16.0 ps at SS, hold +12.0 ps at FF, 0.66% drop, clock slew 28.7 ps,
DRC and LVS clean and the ``levels`` check passed on the slice's SIGNOFF PASS::

   PASS  gatesim     24 of 24 items passed
   PASS  structure   7 of 7 items passed
   PASS  crossings   12 of 12 items passed
   FAIL  electrical  slew/func/SS: 4 pins over; worst _46402_/A1 1.233 ns (at most 0.32)

The four pins are the loads of an INVx1 on the buffered ``test_mode`` (``_30435_``), which drives
long wires from the reset control to the APB registers. The fix, buffering the whole
``test_mode`` cone, is open and listed in ``signoff/pending``.

The picture ``pictures/tbu_routed.png`` shows this routed top; the slice pictures show the slice
of run second-layouts, which this run did not change.
