include = "signoff/cbr_slice.limits.toml"
design = "design.json"

[files]
synth = "build/synth/cbr_slice.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cbr_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cbr_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]
