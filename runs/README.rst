Runs
====

One row for each run that decided something. Slack is at SS for setup and at FF for hold, in
picoseconds. Flow figures use estimated parasitics up to the clock tree and extracted ones after
routing; sign-off figures are the sign-off command's, from fresh extraction. The SRAMs have a
typical-only timing view (derated by 10%), so every figure on an SRAM path is an estimate.

===================== ========= ================ ======== ========= ====== ========== ===== ========== =====
run                   level     stage            WNS      TNS       hold   overflow   DRC   area (um2) of
===================== ========= ================ ======== ========= ====== ========== ===== ========== =====
first-layouts         tbu_slice placed           +37.2    0         -6.0   --         --    4,632      cells
first-layouts         tbu_slice routed           +21.5    0         +10.6  0          0     5,137      cells
first-layouts         tbu       placed           -37.1    -140      +1.1   --         --    5,310      cells
first-layouts         tbu       clock tree       -171.5   -10,600   +2.6   --         --    5,625      cells
second-layouts        tbu_slice placed           +25.6    0         -4.1   --         --    4,988      cells
second-layouts        tbu_slice routed           +33.0    0         +11.0  0          0     5,505      cells
second-layouts        tbu_slice sign-off         +42.2    0         +10.6  0          0     19,458     core
second-layouts        tbu       placed           -87.4    -864      +1.7   --         --    5,371      cells
second-layouts        tbu       clock tree       +27.5    0         +10.0  --         --    5,630      cells
second-layouts        tbu       routed           +20.2    0         +6.7   0          0     5,806      cells
second-layouts        tbu       sign-off         -1.6     -3.6      +11.4  0          0     214,896    die
third-layouts         tbu       sign-off         +6.7     0         +6.6   0          0     214,896    die
power-on-fix          tbu       placed           -145.8   -658      +1.3   --         --    5,315      cells
power-on-fix          tbu       routed           +20.4    0         +11.4  0          0     5,634      cells
power-on-fix          tbu       sign-off         +16.0    0         +12.0  0          0     214,896    die
fourth-layouts        tbu       placed           +43.7    0         +1.2   --         --    5,303      cells
fourth-layouts        tbu       clock tree       +16.7    0         +7.0   --         --    5,490      cells
fourth-layouts        tbu       routed           +20.6    0         +11.4  0          0     5,719      cells
fourth-layouts        tbu       sign-off         +11.8    0         +11.5  0          0     214,896    die
fourth-layouts        flat      sign-off runs    +28.0    0         +10.6  --         --    --         --
fifth-layouts         tbu       placed           +38.3    0         +1.2   --         --    --         --
fifth-layouts         tbu       clock tree       +5.5     0         +10.0  --         --    --         --
fifth-layouts         tbu       routed           +27.4    0         +11.3  0          0     --         --
release-1.0           tbu_slice sign-off         +42.2    0         +10.6  0          0     19,458     core
release-1.0           slice B   sign-off         +42.2    0         +10.6  0          0     19,458     core
release-1.0           tbu       sign-off         +18.0    0         +12.1  0          0     214,896    die
release-1.0           tbu B     sign-off         +18.0    0         +12.1  0          0     214,896    die
release-1.0           flat      sign-off runs    +33.6    0         +10.6  --         --    --         --
release-1.0           flat B    sign-off runs    +33.6    0         +10.6  --         --    --         --
release-1.0.1         tbu_slice sign-off         +42.2    0         +10.6  0          0     19,458     core
release-1.0.1         slice B   sign-off         +42.2    0         +10.6  0          0     19,458     core
release-1.0.1         tbu       sign-off         +18.0    0         +12.1  0          0     214,896    die
release-1.0.1         tbu B     sign-off         +18.0    0         +12.1  0          0     214,896    die
sixth-layouts         tbu       routed           +20.6    0         +11.4  --         --    5,719      cells
stepping-b-top-eco    tbu B     global route     +251.5   --        --     --         --    --         --
stepping-b-top-eco    tbu B     sign-off, no drc +11.9    0         +11.0  0          --    214,896    die
release-1.1           tbu_slice sign-off         +42.2    0         +10.6  0          0     19,458     core
release-1.1           slice B   sign-off         +42.2    0         +10.6  0          0     19,458     core
release-1.1           tbu       sign-off         +11.8    0         +11.5  0          0     214,896    die
release-1.1           tbu B     sign-off         +11.9    0         +11.0  0          0     214,896    die
release-1.1           flat      sign-off runs    +28.0    0         +10.6  --         --    --         --
release-1.1           flat B    sign-off runs    +28.1    0         +10.6  --         --    --         --
flat-ports            flat      sign-off runs    +11.4    0         +10.6  --         --    --         --
flat-ports            flat B    sign-off runs    +11.4    0         +10.6  --         --    --         --
spares-slice          tbu_slice placed           +15.5    0         -5.4   --         --    5,119      cells
spares-slice          tbu_slice clock tree       +21.2    0         +10.0  --         --    5,496      cells
spares-slice          tbu_slice routed           +27.4    0         +11.2  0          0     5,635      cells
spares-slice          tbu_slice sign-off         +31.6    0         +11.2  0          0     19,458     core
stepping-b-metal      slice B   sign-off, no drc +31.3    0         +11.2  --         --    20,109     die
spares-top            tbu       routed           +21.9    0         +11.9  0          0     5,888      cells
spares-top            tbu       sign-off, timing +0.2     0         +11.9  --         --    --         --
reset-gates           tbu       routed           +21.6    0         +12.1  0          0     --         --
reset-gates           tbu       sign-off, timing +4.6     0         +11.5  --         --    --         --
release-1.2           tbu_slice sign-off         +31.6    0         +11.2  0          0     19,458     core
release-1.2           slice B   sign-off         +31.3    0         +11.2  0          0     19,458     core
release-1.2           tbu       routed           +21.6    0         +12.1  0          0     5,877      cells
release-1.2           tbu       sign-off         +4.6     0         +11.5  0          0     214,896    die
release-1.2           tbu B     sign-off         +4.6     0         +11.5  0          0     214,896    die
release-1.2           flat      sign-off runs    +5.0     0         +11.2  --         --    --         --
release-1.2           flat B    sign-off runs    +5.0     0         +11.2  --         --    --         --
top-setup-gap         tbu       routed, 1        +21.6    0         +2.9   0          0     --         --
top-setup-gap         tbu       sign-off, timing -1.9     -2.0      +11.2  --         --    --         --
top-setup-gap         tbu       routed, 3        +23.1    0         +11.2  0          0     --         --
top-setup-gap         tbu       sign-off, timing +20.1    0         +7.1   --         --    --         --
top-setup-gap         tbu       routed, 5        +23.8    0         +12.9  0          0     --         --
top-setup-gap         tbu       sign-off, timing +35.9    0         +5.3   --         --    --         --
release-1.3           tbu_slice sign-off         +31.6    0         +11.2  0          0     19,458     core
release-1.3           slice B   sign-off         +31.3    0         +11.2  0          0     19,458     core
release-1.3           tbu       sign-off         +35.9    0         +5.3   0          0     214,896    die
release-1.3           tbu B     sign-off         +34.5    0         +5.3   0          0     214,896    die
release-1.3           flat      sign-off runs    +31.6    0         +11.2  --         --    --         --
merge-grant           tbu       routed           +32.4    0         +9.3   0          0     --         --
merge-grant           tbu_slice sign-off         +31.6    0         +11.2  0          0     19,458     core
merge-grant           slice B   sign-off         +31.3    0         +11.2  0          0     19,458     core
merge-grant           tbu       sign-off         +32.2    0         +11.6  0          0     214,896    die
merge-grant           tbu B     sign-off         +32.2    0         +11.6  0          0     214,896    die
merge-grant           flat      sign-off runs    +31.6    0         +11.2  --         --    --         --
merge-grant           flat B    sign-off runs    +31.3    0         +11.2  --         --    --         --
chain-rate            tbu       routed           +27.4    0         +12.1  0          0     --         --
chain-rate            tbu_slice sign-off         +31.6    0         +11.2  0          0     19,458     core
chain-rate            slice B   sign-off         +31.3    0         +11.2  0          0     19,458     core
chain-rate            tbu       sign-off         +27.7    0         +12.0  0          0     214,896    die
chain-rate            tbu B     sign-off         +28.1    0         +12.0  0          0     214,896    die
chain-rate            flat      sign-off runs    +31.6    0         +11.2  --         --    --         --
chain-rate            flat B    sign-off runs    +31.3    0         +11.2  --         --    --         --
===================== ========= ================ ======== ========= ====== ========== ===== ========== =====

Overflow 0 means that global routing left edges over the adjusted capacity only, each with free
tracks. Placed hold is before hold repair. The area is that of the standard cells without taps and
fill (cells), of the core (core) or of the die (die). Row sixth-layouts' cell area was read later
by ``make report-route-top`` on the release-1.1 build of that layout, which gives the record's
41,241 cells, setup and hold. Row stepping-b-top-eco at global route gives the slack of the
``bc_data[289]`` paths alone. Rows ``flat`` and ``flat B`` are the flat timing check
(``make measure-flat``, ``make measure-b``) on the whole sign-off runs of both levels, between
registers up to run release-1.1 and with the top's port paths from run flat-ports on. Records:
``first-layouts.rst``, ``second-layouts.rst`` (with the third top run), ``third-layouts.rst`` (the
top rebuilt after the power-on fix, row power-on-fix), ``fourth-layouts.rst`` (the top with its
static test nets repaired on the global routes and setup repaired on the placement; the flat timing
script corrected), ``fifth-layouts.rst`` (the top timed and routed against the stepping-B slice's
views, so that one top serves both revisions), ``stepping-b-eco.rst`` and
``stepping-b-reserves.rst`` (the stepping-B change on the routed slice), ``idle-power.rst`` (the
whole unit's idle ratio) and ``release-1.0.rst`` (every level of both revisions rebuilt from a
clean checkout, signed off, recorded and released; its rows hold the sign-off figures of the
layouts of runs second-layouts, stepping-b-eco and fifth-layouts), ``release-1.0.1.rst`` (the same
layouts, signed off again from a clean checkout by ``make signoff``, one run at a time),
``stepping-b-top-eco.rst`` (the base top built from base inputs alone, run sixth-layouts, and the
stepping-B top made by ECO with the revision field; working checkout), ``release-1.1.rst`` (every
level of both revisions from a clean checkout, with the base top of run sixth-layouts and the
stepping-B top of run stepping-b-top-eco, signed off, recorded and released) and ``flat-ports.rst``
(the flat timing check's ports counted from the top's registers, as in the top's SDC, and judged,
on the runs of release-1.1), ``spares-slice.rst`` (the base slice rebuilt with spare cells;
working checkout), ``stepping-b-eco.rst``, section Run stepping-b-metal (the stepping-B slice
change made in metal alone on spares; working checkout) and ``spares-top.rst`` (the top with
spare cells and the tie-cell revision field, and the stepping-B top in metal; working
checkout). Row spares-top at sign-off is the partial run of the timing and logic checks, whose
worst setup path is the core resets' bound (+0.2 ps; ``clk`` paths +11.3 ps). Run reset-gates
(``spares-top.rst``, its last section) is the top built again with the reset ports' bypass gates
fixed beside their synchronizers and the grid's spare flops on the core clock; its sign-off row
is the ``slack`` check alone. ``release-1.2.rst`` records every level of both revisions built
from a clean checkout of commit c1414db (the base top of run reset-gates), signed off and
recorded, and their release runs; its routed top row gives the slack of the flow's routing log
and the cell area of ``make report-route-top``. Rows ``slice B`` and ``tbu B`` are stepping B's.
``top-setup-gap.rst`` records what the top's worst setup path is made of between the flow and
sign-off (on release 1.2's clean build) and the layouts of the top with the slices' branch gates
(working checkout; rows 1, 3 and 5 are its layouts of those numbers, sign-off rows the ``slack``
check alone, with setup missed by 1.9 ps in layout 1). ``release-1.3.rst`` records every level of
both revisions built from a clean checkout of commit 304dbde by ``make release`` (the base top of
layout 5 of run top-setup-gap, the slices of release 1.2): recording runs and release runs; its
sign-off rows are the release runs'. ``merge-grant.rst`` records the top laid out again on the merge chains'
grant after a handshake and every level of both revisions built from a clean checkout of commit
538552b by ``make release``; its routed row gives the slack of the flow's routing log, and its
sign-off rows are the release runs'. ``chain-rate.rst`` records the merge chains made to carry one request a
cycle to the port (and the designs tried before), the top laid out again on them, and every
level of both revisions built from a clean checkout of commit 7da00e5 by ``make release``; its
routed row gives the slack of the flow's routing log, and its sign-off rows are the release
runs'.
