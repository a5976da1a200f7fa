include = "signoff/izumo_mdet.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/izumo_mdet.v"
def = "build/flow/final/izumo_mdet.def"
gds = "build/flow/final/izumo_mdet.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]
