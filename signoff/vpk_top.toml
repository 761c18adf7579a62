include = ["signoff/vpk_top.limits.toml", "signoff/vpk_top.power.toml"]
design = "design.json"
# the top level is large (its own cells besides the eight slice abstracts): every tool gets three times its time-out
patience = 3

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"


[files]
synth = "build/synth_vpk_top/vpk_top.v"
def = "build/vpk_top/vpk_top.def"
gds = "build/vpk_top/vpk_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/vpk_top_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/vpk_top_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpk_top_shift.sdc"]

[[macro]]
name = "vpk_slice"
lef = "build/vpk_slice/abstract/vpk_slice.lef"
gds = "build/vpk_slice/vpk_slice.gds"
lib = { slow = "build/vpk_slice/abstract/vpk_slice_SS.lib", typical = "build/vpk_slice/abstract/vpk_slice_TT.lib", fast = "build/vpk_slice/abstract/vpk_slice_FF.lib" }

# the clock enters from the chip's own tree, driven like the other south inputs
[[timing.port]]
name = ["clk"]
modes = ["func", "mbist", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
