Release 1.0.1
=============

The layouts of release 1.0, built and signed off again from a clean checkout by the command
that the README gives, one sign-off run at a time. Sign-off command: ``signoff 1.6d`` (the
``version`` of every ``report.json`` of this run).

Why
---

A clean clone of commit 91cfd82 with an empty ``build/``, run with ``make -j4 signoff``, did not
reproduce release 1.0: ``tbu_slice`` failed ``rtl`` (1608 of 6274 registers' next states
differed; 382 registers unpaired, all in unpacked arrays), the ``tbu`` run was killed by the
out-of-memory killer while four sign-off runs went side by side, and ``tbu_b`` failed
``levels`` and ``record`` because its run started before the stepping-B slice's had ended. The
Makefile now starts a top's run only after its slice's run, and runs one at a time by default
(commits 793700c, 14ee39b, b23e720). The ``rtl`` miss did not come back: eight runs of the
check on the same layouts passed before this run, and so did this run's.

The run
-------

A clean clone of commit b23e720, with ``build/`` a link to an empty folder, ran::

   make signoff

It built the four layouts in order, each before its level's run, and ran the whole sign-off
runs one at a time with ``-j 8``: ``tbu_slice`` (19:31 to 20:00), ``tbu`` (20:04 to 21:07) and
``tbu_slice_b`` (21:07 to 21:31). The release runs were started by hand in the same checkout,
each after the whole run of its level, with the command that ``make release`` gives but ``-j 6``
(``signoff run signoff/NAME.toml -j 6 --release --out build/signoff/NAME.release``), beside the
whole runs: ``tbu_slice`` (20:36 to 21:13), ``tbu`` (21:14 to 22:33), ``tbu_slice_b`` (21:31 to
21:57) and ``tbu_b`` (21:57 to 23:09); two to three sign-off runs went side by side from 20:36.

The whole run of ``tbu_b`` was killed by the out-of-memory killer five minutes after it started
(it began at 21:32; the killed process held 10.6 GB), while the release runs of ``tbu`` and ``tbu_slice_b``, a CI run
and a scan measurement of another checkout shared the machine; ``make signoff`` stopped there.
A whole top run holds 9 to 13 GB in its main process for most of its length, so three top runs
side by side with other work do not fit in 47 GB; this is why the default is one run at a time.
The whole run of ``tbu_b`` was then started again by hand with the command that the Makefile
gives (``scripts/signoff_slot.sh 1 signoff run signoff/tbu_b.toml -j 8``, from 22:34), followed by
``make -j2 measure measure-b`` and ``make equiv-slice-final``, the rest of ``make signoff``.

Sign-off
--------

Slack is at SS for setup and at FF for hold; drop at TT with the workload's activity; power at
TT (SRAM part estimated).

============ =============== ======== ======== ======= ========= ========= =====================
level        whole run       setup    hold     drop    power     clock     release run
                                                                 slew, TT
============ =============== ======== ======== ======= ========= ========= =====================
tbu_slice    PASS, 29 passed +42.2 ps +10.6 ps 0.57%   37.72 mW  26.8 ps   PASS, 29 passed
tbu_slice_b  PASS, 30 passed +42.2 ps +10.6 ps 0.58%   37.70 mW  26.8 ps   PASS, 30 passed
tbu          PASS, 30 passed +18.0 ps +12.1 ps 0.66%   312.23 mW 27.3 ps   PASS, 30 passed
tbu_b        PASS, 30 passed +18.0 ps +12.1 ps 0.66%   312.00 mW 27.3 ps   PASS, 30 passed
============ =============== ======== ======== ======= ========= ========= =====================

Every figure equals that of run release-1.0 (``runs/release-1.0.rst``) and the rows of
``runs/signoff.csv``, which the ``record`` check compared: the runs were not recorded again.
The ``rtl`` check of ``tbu_slice`` passed ("6513 of 6668 registers' next states proved equal to
the RTL", 155 points on random runs). Checks with nothing to judge are N/A: ``antenna`` (the kit
has no antenna rules), ``rebuilt`` and ``faults`` (none listed), ``frozen`` for ``tbu_slice``,
``tbu`` and ``tbu_b`` and ``levels`` for the slices.

Excerpts of the whole runs' reports (``build/signoff/NAME/report.json``, item texts)::

   tbu_slice     slack/setup/func/SS: 0.042248 ns (at least 0), slice_column[0]$_DFF_P_/QN to u_wq.wr_addr[15]$_DFFE_PP_/D
   tbu_slice     slack/hold/func/FF: 0.010624 ns (at least 0), u_walker.remaining[3]$_DFFE_PP_/QN to u_walker.remaining[1]$_DFFE_PP_/SI
   tbu_slice     ir/drop/VSS: 0.57486 % (at most 2), 4.02 mV at clkbuf_leaf_10__07297_ (124.686, 123.12)
   tbu_slice     rtl/registers: 6513 of 6668 registers' next states proved equal to the RTL
   tbu_slice     drc/deck: ran 258 rules
   tbu_slice     lvs/shorts: 0 shorts
   tbu_slice_b   slack/setup/func/SS: 0.042248 ns (at least 0), slice_column[0]$_DFF_P_/QN to u_wq.wr_addr[15]$_DFFE_PP_/D
   tbu_slice_b   slack/hold/func/FF: 0.010612 ns (at least 0), u_walker.remaining[3]$_DFFE_PP_/QN to u_walker.remaining[1]$_DFFE_PP_/SI
   tbu_slice_b   ir/drop/VSS: 0.57686 % (at most 2), 4.04 mV at clkbuf_leaf_10__07297_ (124.686, 123.12)
   tbu_slice_b   goals/eco_cells: 45 (at most 300)
   tbu_slice_b   rtl/registers: 6525 of 6680 registers' next states proved equal to the RTL
   tbu_slice_b   drc/deck: ran 258 rules
   tbu_slice_b   lvs/shorts: 0 shorts
   tbu           slack/setup/func/SS: 0.017963 ns (at least 0), m_axi_rdata[154] to u_rd_merge.r_beat[154]$_DFF_P_/D
   tbu           slack/hold/func/FF: 0.012082 ns (at least 0), u_setup.stage1_y[0][10]$_DFF_P_/QN to u_setup.stage1_y[0][11]$_DFF_P_/SI
   tbu           ir/drop/VSS: 0.65614 % (at most 1), 4.59 mV at g_slice[1].u_slice (253.998, 249.676)
   tbu           rtl/registers: 6792 of 7028 registers' next states proved equal to the RTL
   tbu           drc/deck: ran 258 rules
   tbu           lvs/shorts: 0 shorts
   tbu_b         slack/setup/func/SS: 0.017963 ns (at least 0), m_axi_rdata[154] to u_rd_merge.r_beat[154]$_DFF_P_/D
   tbu_b         slack/hold/func/FF: 0.012082 ns (at least 0), u_setup.stage1_y[0][10]$_DFF_P_/QN to u_setup.stage1_y[0][11]$_DFF_P_/SI
   tbu_b         ir/drop/VSS: 0.65586 % (at most 1), 4.59 mV at g_slice[1].u_slice (253.998, 249.676)
   tbu_b         rtl/registers: 6792 of 7028 registers' next states proved equal to the RTL
   tbu_b         drc/deck: ran 258 rules
   tbu_b         lvs/shorts: 0 shorts

The release run of each level gave the same items.

Measurements
------------

``make -j2 measure measure-b`` and then ``make equiv-slice-final`` ran after the whole run of
``tbu_b`` ended (23:30 to 00:13), as ``make signoff`` runs them. Every measurement passed for
both revisions, with the figures of run release-1.0::

   MEASURE vt 11.98% 28% PASS            (top; slice 5.09%, unit 5.90% base, 5.89% B)
   MEASURE scan 416 500 PASS             (stepping B: 423)
   MEASURE xprop 0 0 PASS                (both revisions)
   MEASURE idle_ratio 9.65 15 PASS       (both revisions)
   MEASURE flat 10.623779 0 PASS         (hold at FF; stepping B 10.613006)

``make equiv-slice-final``: EQUIVALENT. The measurement set is that of commit b23e720, which
does not yet shift the top's chains (``measure-scan-top`` came later).
