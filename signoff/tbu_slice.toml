# Slice level: one hardened slice, run before the top
include = "signoff/tbu_slice.limits.toml"
design = "designs/tbu_slice.json"
patience = 3

[files]
synth = "build/tbu_slice/synth/tbu_slice.v"
def = "build/tbu_slice/final/tbu_slice.def"
gds = "build/tbu_slice/final/tbu_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/tbu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tbu_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro/fakeram7_64x256.sv"]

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
workload = "test=workload"
