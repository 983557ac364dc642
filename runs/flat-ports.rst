Flat timing with port paths
===========================

The flat timing check (``make measure-flat``, and the same with the stepping-B runs) reads the
top's netlist with the slice's netlist in each of the eight instances and both levels'
parasitics. Up to run release-1.1 it judged paths between registers only and printed the worst
port path for information. There it showed hold at FF of -2.8 ps on ``m_axi_wready`` into
``u_wr_merge.wvalid`` (stepping B -2.7 ps), where the top's sign-off run gives +11.5 ps (+11.0 ps).

Cause
-----

The top's SDC counts every port budget from the mean clock arrival at the registers
(``at_mean_arrival`` of the sign-off command's ``sdc.tcl``), through the register nearest that
mean, which becomes the reference pin of the port delays. In the top's own reading each slice is
a macro, so the mean of ``clk`` is taken over the top's 6,774 registers on it. Linked flat, the
slices' registers, about eight times as many, were counted too. Read so, the reference of ``clk``
was a register inside slice 4 (``g_slice[4].u_slice/u_replay_reader.skid_record[4]``), and the
mean at FF was 386.9 ps over both levels against 398.7 ps over the top's registers (at SS 605.0
against 605.5 ps). The budgets started that much earlier at FF, and the inputs' hold at FF read
14 ps less than with the top's reference.

Fix
---

``scripts/measure_flat.tcl`` now disables timing at the slices' clock entry (in each slice the
root clock buffer and the root clock gate, 16 pins in all, found as the slice inputs whose net
reaches a cell's clock pin) while the SDC is read, checks that no slice register is then clocked,
and enables it again before any path is timed. The ports therefore count from the same registers
and the same mean as in the top's reading. The check judges port paths (from an input or to an
output, each against its budget) beside paths between registers, at the same slack limit of 0,
in both modes: setup at SS and hold at SS and FF.

Figures
-------

On the layouts and whole sign-off runs of run release-1.1 (copies of ``build/signoff/tbu``,
``tbu_slice``, ``tbu_b`` and ``tbu_slice_b``), commit 34e906a, run flat-ports
(``build/flat-ports/base/flat/flat.rpt`` and ``build/flat-ports/b/flat/flat.rpt``, 51 s each on
four threads, 3.2 GB)::

   ports count from clk at u_bcast.group_data[0][170]$_DFF_P_/CLK, mean of the top's 6774 registers 605.5 ps at SS, 398.7 ps at FF
   ports count from pclk at u_apb_regs.cmd_code[1]$_DFFE_PP_/CLK, mean of the top's 254 registers 112.8 ps at SS, 75.9 ps at FF
   func setup SS: worst slack 28.038208 ps between registers, PASS
       port paths: 11.428588 ps, PASS
       worst port path m_axi_rdata[255] -> u_rd_merge.r_beat[255]$_DFF_P_/D
   func hold FF: worst slack 10.623779 ps between registers, PASS
       port paths: 11.266265 ps, PASS
       worst port path m_axi_wready -> u_wr_merge.wvalid$_DFF_P_/D
   MEASURE flat 10.623779 0 PASS

============================ ============ ============ ============ ============ ==============
reading                      registers,   registers,   ports,       ports,       verdict
                             setup at SS  hold at FF   setup at SS  hold at FF
============================ ============ ============ ============ ============ ==============
release-1.1, base            +28.0 ps     +10.6 ps     +6.4 ps      -2.8 ps      pass, ports
                                                                                 not judged
release-1.1, stepping B      +28.1 ps     +10.6 ps     +6.4 ps      -2.7 ps      pass, ports
                                                                                 not judged
flat-ports, base             +28.0 ps     +10.6 ps     +11.4 ps     +11.3 ps     pass
flat-ports, stepping B       +28.1 ps     +10.6 ps     +11.4 ps     +11.3 ps     pass
top's sign-off, base         --           --           +11.8 ps     +11.5 ps     SIGNOFF PASS
top's sign-off, stepping B   --           --           +11.9 ps     +11.0 ps     SIGNOFF PASS
============================ ============ ============ ============ ============ ==============

The release-1.1 port figures at setup were read again with that release's script on the same
runs. Hold at SS reads +26.7 ps on the ports (``m_axi_rdata[61]``) and +30.5 ps between
registers in both revisions. Mode ``shift`` reads the same hold figures as ``func``, and setup
+9,081 ps between registers and +606.3 ps on the ports (``por_n`` against its bound). The
stepping-B top takes ``pclk``'s reference at ``u_apb_regs.apb_prdata[19]`` (mean 115.3 and
78.1 ps). These means equal those of the tops' sign-off runs (``doc/integration.rst``,
Clocks).

The flat port figures lie within 0.4 ps of the sign-off's. The sign-off times each corner in its
own session and takes the register nearest that corner's mean (for ``clk`` at SS
``u_rd_merge.u_chain.stage_payload[3][31]``, at FF ``u_wr_merge.u_chain.stage_payload[2][167]``),
whereas the flat reading times both corners in one session, where the register nearest the mean
at both corners is taken. The slices are also netlists with their parasitics instead of their
timing views.

Failing case
------------

``tests/cases/flat_port_budget/edit.tcl`` gives the AXI read-data inputs 520 ps outside the unit
instead of the specification's 500 ps::

   make measure-flat MEASURE_DIR=build/flat-ports/budget \
     MEASURE_FLAT_EDIT=tests/cases/flat_port_budget/edit.tcl

   func setup SS: worst slack 28.038208 ps between registers, PASS
       port paths: -8.571411 ps, FAIL
       worst port path m_axi_rdata[255] -> u_rd_merge.r_beat[255]$_DFF_P_/D
   MEASURE flat -8.571411 0 FAIL

Make exits with 2. With the hold-out left off (a copy of the script, not committed) the check
stops before timing: ``clock clk still reaches registers in the slices``.

Not run
-------

The whole ``make measure`` and ``make measure-b`` were not run again, and no layout was rebuilt:
the check read release-1.1's runs as they are.
