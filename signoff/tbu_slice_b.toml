# Slice level, stepping B: the base slice with the discard change made by ECO
include = "signoff/tbu_slice.limits.toml"
design = "designs/tbu_slice_b.json"
patience = 3

[files]
synth = "build/stepping_b/synth/tbu_slice.v"
def = "build/stepping_b/slice/tbu_slice.def"
gds = "build/stepping_b/slice/tbu_slice.gds"

[[mode]]
name = "func"
sdc = ["build/stepping_b/src/constraints/tbu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/stepping_b/src/constraints/tbu_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/stepping_b/src/rtl/macro/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/stepping_b/src/rtl/macro/fakeram7_64x256.sv"]

# Slice port budgets: 40% of the period each way, derived in the specification
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after the first global placement"

[power]
workload = "test=workload,stepping=B"

# The change is made in metal alone on the routed base slice: it takes spare
# cells of the base, so every cell and fill cell keeps its place, name and
# size (base layers), and outline, pins and clock tree stay as they are; a
# taken spare flop is already a sink of its partner's clock
[frozen]
start = "build/tbu_slice/final/tbu_slice.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]

# The specification's bound on the ECO: at most 300 cells added or moved
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300

# Inputs and outputs that the function leaves unused or constant
[[allow]]
what = "unread_input"
names = ["bc_data[58]", "bc_data[59]", "bc_data[60]", "bc_data[61]", "bc_data[62]", "bc_data[63]", "bc_data[64]", "bc_data[65]", "bc_data[66]"]
reason = "edge 0 C bits 8:0: the walker steps whole tiles of 512 units, so it keeps C divided by 512 and the low bits never change a test"

[[allow]]
what = "unread_input"
names = ["bc_data[127]", "bc_data[128]", "bc_data[129]", "bc_data[130]", "bc_data[131]", "bc_data[132]", "bc_data[133]", "bc_data[134]", "bc_data[135]"]
reason = "edge 1 C bits 8:0, as for edge 0"

[[allow]]
what = "unread_input"
names = ["bc_data[196]", "bc_data[197]", "bc_data[198]", "bc_data[199]", "bc_data[200]", "bc_data[201]", "bc_data[202]", "bc_data[203]", "bc_data[204]"]
reason = "edge 2 C bits 8:0, as for edge 0"

[[allow]]
what = "unread_input"
names = ["bc_data[292]", "bc_data[293]", "bc_data[294]", "bc_data[295]", "bc_data[296]", "bc_data[297]", "bc_data[298]", "bc_data[299]", "bc_data[300]", "bc_data[301]", "bc_data[302]", "bc_data[303]", "bc_data[304]", "bc_data[305]", "bc_data[306]", "bc_data[307]", "bc_data[308]", "bc_data[309]", "bc_data[310]", "bc_data[311]", "bc_data[312]", "bc_data[313]", "bc_data[314]", "bc_data[315]", "bc_data[316]", "bc_data[317]", "bc_data[318]", "bc_data[319]"]
reason = "reserved bits of the broadcast record"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice's reset is a synchronous input from the top, so it has no synchronizer for test_mode to bypass; the port keeps the slice's interface that of the plan"

[[allow]]
what = "unread_input"
names = ["cfg_stride_log2[4]"]
reason = "the list stride is 9 to 16, and every use takes the stride less 5 or 9 modulo 16, which bits 3:0 give"

[[allow]]
what = "constant_output"
names = ["rp_data[45]", "rp_data[46]", "rp_data[47]", "rp_data[48]", "rp_data[49]", "rp_data[50]", "rp_data[51]", "rp_data[52]", "rp_data[53]", "rp_data[54]", "rp_data[55]", "rp_data[56]", "rp_data[57]", "rp_data[58]", "rp_data[59]", "rp_data[60]", "rp_data[61]", "rp_data[62]", "rp_data[63]"]
reason = "reserved bits of the replay record, tied low"
