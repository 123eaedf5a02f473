include = "signoff/bpu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bpu.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bpu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpu.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.v"]
