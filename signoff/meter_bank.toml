include = "signoff/meter_bank.limits.toml"
design = "designs/meter_bank.json"

[files]
synth = "build/meter_bank/synth/meter_bank.v"
def = "build/meter_bank/final/meter_bank.def"
gds = "build/meter_bank/final/meter_bank.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
