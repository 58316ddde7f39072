include = "signoff/otb_top.limits.toml"
design = "design.json"

[files]
synth = "build/synth/otb_top/otb_top.v"
def = "build/pnr/otb_top/results/6_final.def"
gds = "build/pnr/otb_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/otb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/otb_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/otb_top_mbist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "otb_slice"
lef = "build/pnr/otb_slice/views/otb_slice.lef"
gds = "build/pnr/otb_slice/results/6_final.gds"
lib = { slow = "build/pnr/otb_slice/views/otb_slice_SS.lib", typical = "build/pnr/otb_slice/views/otb_slice_TT.lib", fast = "build/pnr/otb_slice/views/otb_slice_FF.lib" }
