# Top level, stepping B: the routed base top with the stepping-B change made by ECO
include = "signoff/tbu.limits.toml"
design = "designs/tbu_b.json"
patience = 4

[files]
synth = "build/stepping_b/top_synth/tbu.v"
def = "build/stepping_b/top/tbu.def"
gds = "build/stepping_b/top/tbu.gds"

[[mode]]
name = "func"
sdc = ["build/stepping_b/src/constraints/tbu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/stepping_b/src/constraints/tbu_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/stepping_b/src/rtl/macro/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/stepping_b/src/rtl/macro/fakeram7_64x256.sv"]

[[macro]]
name = "tbu_slice"
lef = "build/stepping_b/slice/tbu_slice.lef"
gds = "build/stepping_b/slice/tbu_slice.gds"
lib = { slow = "build/stepping_b/slice/tbu_slice_slow.lib", typical = "build/stepping_b/slice/tbu_slice_typical.lib", fast = "build/stepping_b/slice/tbu_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after the first global placement"

[power]
workload = "test=workload,stepping=B"

# The change is made in metal alone on a copy of the routed base top
# (flow/stepping_b/top_eco.tcl): base layers (every cell and the fill, in
# place), outline, pins, pin order and clock tree stay as they are
[frozen]
start = "build/tbu/final/tbu.def"
keep = ["base_layers", "outline", "pins", "pin_order", "clock_tree"]

# The bound on the change: none added or moved. Bits 0 and 1 of the revision
# field of ID move to the other tie cell of their pair, which the base layout
# keeps beside each read gate; the broadcast of bc_data[289] is timed in the
# base top against the slice's input budget, so no cell is sized
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 0

# Clock-domain crossings between clk and pclk, and the asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cmd_toggle", "u_cmd_ctl.ack_toggle", "u_cmd_ctl.done_toggle", "u_cmd_ctl.pass_active", "u_rst_ctl.core_stop"]
reason = "command, acknowledge and done toggles, and the pass-active and core-in-reset levels, each through sync_2ff"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_ctl.u_rst_sync.stage1"]
reason = "core reset port, synchronized into clk"

[[crossing]]
scheme = "reset"
from = ["por_n"]
to = ["u_rst_ctl.u_por_sync.stage1"]
reason = "power-on reset port, synchronized into clk"

[[crossing]]
scheme = "reset"
from = ["u_apb_regs.apb_reset"]
reason = "the APB reset level, synchronized into clk so that the core's receiving registers reload while APB is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
to = ["u_apb_regs.u_presetn_sync.stage1"]
reason = "APB reset port, synchronized into pclk"

[[crossing]]
scheme = "other"
from = ["presetn"]
to = ["u_apb_regs.apb_reset"]
reason = "test-mode bypass: with test_mode = 1 the raw port drives the APB reset register for scan; functional mode holds test_mode at 0 and takes the synchronizer's output"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cfg_list_base", "u_apb_regs.cfg_vis_base", "u_apb_regs.cfg_stride_log2", "u_apb_regs.cfg_last_row", "u_apb_regs.cfg_last_column", "u_apb_regs.cmd_code"]
reason = "configuration and command code, held from the command write until the acknowledge returns, captured in clk on the synchronized command toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_ctl.replay_count", "u_cmd_ctl.overflow_count", "u_cmd_ctl.axi_error_count", "u_setup.prim_count"]
reason = "pass counters, unchanged after a pass ends, captured in pclk on the synchronized done toggle"

[[crossing]]
scheme = "static"
from = ["g_slice[*].u_slice.rp_data"]
to = ["u_rp_merge.main_data", "u_rp_merge.skid_data"]
reason = "replay record bits 63:45 are tied low in the slice, so its timing view has no arc for them"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_slice[*].u_slice.scan_in"]
reason = "scan data, used only in shift mode, where the SDC times it; functional mode holds scan_en at 0"

# Inputs and outputs that the function leaves unused or constant
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]"]
reason = "every transfer is one 32-byte line, so addresses are 32-byte aligned"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_wstrb", "m_axi_wlast"]
reason = "single-beat INCR transfers of 32 bytes with every byte written, as the interface specifies"

[[allow]]
what = "constant_output"
names = ["m_axi_arid[3]", "m_axi_awid[3]"]
reason = "IDs carry the slice number in bits 2:0; bit 3 is 0"

[[allow]]
what = "unread_input"
names = ["m_axi_bid[3]", "m_axi_rid[3]", "m_axi_rlast"]
reason = "the unit issues IDs 0 to 7 and single-beat reads, so ID bit 3 is 0 and every beat is the last"

[[allow]]
what = "unread_input"
names = ["prim_data[198]", "prim_data[199]", "prim_data[200]", "prim_data[201]", "prim_data[202]", "prim_data[203]", "prim_data[204]", "prim_data[205]", "prim_data[206]", "prim_data[207]", "prim_data[208]", "prim_data[209]", "prim_data[210]", "prim_data[211]", "prim_data[212]", "prim_data[213]", "prim_data[214]", "prim_data[215]", "prim_data[216]", "prim_data[217]", "prim_data[218]", "prim_data[219]", "prim_data[220]", "prim_data[221]", "prim_data[222]", "prim_data[223]", "prim_data[224]", "prim_data[225]", "prim_data[226]", "prim_data[227]", "prim_data[228]", "prim_data[229]", "prim_data[230]", "prim_data[231]", "prim_data[232]", "prim_data[233]", "prim_data[234]", "prim_data[235]", "prim_data[236]", "prim_data[237]", "prim_data[238]", "prim_data[239]", "prim_data[240]", "prim_data[241]", "prim_data[242]", "prim_data[243]", "prim_data[244]", "prim_data[245]", "prim_data[246]", "prim_data[247]", "prim_data[248]", "prim_data[249]", "prim_data[250]", "prim_data[251]", "prim_data[252]", "prim_data[253]", "prim_data[254]", "prim_data[255]"]
reason = "reserved bits and the draw identifier of the primitive record, which binning does not use"
