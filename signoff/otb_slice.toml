include = "signoff/otb_slice.limits.toml"
design = "designs/otb_slice.json"

[files]
synth = "build/synth/otb_slice/otb_slice.v"
def = "build/pnr/otb_slice/results/6_final.def"
gds = "build/pnr/otb_slice/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/otb_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/otb_slice_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/otb_slice_mbist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]
