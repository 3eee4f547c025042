include = "signoff/rp_tile.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/rp_tile.v"
def = "build/layout/rp_tile_final.def"
gds = "build/layout/rp_tile_final.gds"

# Seven-layer copy of the kit, made by flow/platform
[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef", "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[corner]]
name = "SS"
rcx = "build/platform/asap7_m7/rcx_patterns.rules"
[[corner]]
name = "TT"
rcx = "build/platform/asap7_m7/rcx_patterns.rules"
[[corner]]
name = "FF"
rcx = "build/platform/asap7_m7/rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["constraints/rp_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rp_tile_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement; the RTL ties scan_out low"
