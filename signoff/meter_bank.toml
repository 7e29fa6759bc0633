include = "signoff/meter_bank.limits.toml"
design = "designs/meter_bank.json"

[files]
synth = "build/meter_bank/synth/meter_bank.v"
def = "build/meter_bank/final/meter_bank.def"
gds = "build/meter_bank/final/meter_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/meter_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/meter_bank_shift.sdc"]

# Port budgets of the partition: the top keeps about 450 ps of the period for
# an input's launch and wire and 350 ps for an output's wire and capture
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# Committed spare cell map against the one the bank's flow builds
[[rebuilt]]
committed = "views/meter_bank_spares.csv"
built = "build/meter_bank/views/meter_bank_spares.csv"

# Power goal of release 2.1 at 1.0 GHz, on the sign-off workload: the register
# files' clocks are gated, so a gate lost at this level fails here rather than
# in the top's sum (the specification's Clock gating of the register files)
[[goal]]
figure = "power_mw"
max = 32
