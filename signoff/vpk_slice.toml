include = "signoff/vpk_slice.limits.toml"
design = "designs/vpk_slice.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

# the slice's memory-test ports are driven directly, where the top only starts a test when every line is already invalid
[[extra_bench]]
top = "tb_slice"
files = ["tb/tb_slice.sv"]
plusargs = ["+test=mbist_flush", "+test=mbist_lookup +seed=2"]
timescale = "1ns/1ps"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"


[files]
synth = "build/synth_vpk_slice/vpk_slice.v"
def = "build/vpk_slice/vpk_slice.def"
gds = "build/vpk_slice/vpk_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/vpk_slice_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/vpk_slice_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpk_slice_shift.sdc"]

# the slice's own port budgets, one split in every mode: registered on both sides, 640 ps outside before an
# input, 580 ps after an output, outputs held 52 ps past the mean clock arrival
[[timing.port]]
name = "*"
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.580]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
against = "mean"

# the scan ports keep 300 ps inside the slice, and sign-off's modes give them ten cycles or the shift's 10 ns
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.622]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
against = "mean"
