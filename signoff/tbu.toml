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
