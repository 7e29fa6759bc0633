include = "signoff/policer.limits.toml"
design = "designs/policer.json"

[files]
synth = "build/policer/synth/policer.v"
def = "build/policer/final/policer.def"
gds = "build/policer/final/policer.gds"

[[mode]]
name = "func"
sdc = ["constraints/policer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/policer_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[macro]]
name = "meter_bank"
lef = "build/meter_bank/views/meter_bank.lef"
gds = "build/meter_bank/final/meter_bank.gds"
lib = { slow = "build/meter_bank/views/meter_bank_slow.lib", typical = "build/meter_bank/views/meter_bank_typical.lib", fast = "build/meter_bank/views/meter_bank_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
