include = "signoff/policer.limits.toml"
design = "designs/policer.json"

[files]
synth = "build/policer/synth/policer.v"
def = "build/policer/final/policer.def"
gds = "build/policer/final/policer.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
