# Top level: setup, broadcast, merges and APB around eight hardened slices
include = "signoff/tbu.limits.toml"
design = "designs/tbu.json"
patience = 4

[files]
synth = "build/tbu/synth/tbu.v"
def = "build/tbu/final/tbu.def"
gds = "build/tbu/final/tbu.gds"

[[mode]]
name = "func"
sdc = ["constraints/tbu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tbu_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro/fakeram7_64x256.sv"]

[[macro]]
name = "tbu_slice"
lef = "build/tbu_slice/views/tbu_slice.lef"
gds = "build/tbu_slice/final/tbu_slice.gds"
lib = { slow = "build/tbu_slice/views/tbu_slice_slow.lib", typical = "build/tbu_slice/views/tbu_slice_typical.lib", fast = "build/tbu_slice/views/tbu_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after the first global placement"

[power]
workload = "test=workload"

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
