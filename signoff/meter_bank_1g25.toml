include = "signoff/meter_bank_1g25.limits.toml"
design = "designs/meter_bank_1g25.json"

[files]
synth = "build/meter_bank/synth/meter_bank.v"
def = "build/meter_bank/final/meter_bank.def"
gds = "build/meter_bank/final/meter_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/meter_bank_1g25_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/meter_bank_1g25_shift.sdc"]

# Port budgets of the partition at 0.8 ns: the top keeps 520 ps of an input
# path and 580 ps of an output path, which leaves the bank 250 ps from a pin
# to a register and 190 ps from a register to a pin after the uncertainty
# (the specification's Port budgets of the grade)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.58]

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

# Power goal of release 2.1 at 1.25 GHz, on the sign-off workload: the register
# files' clocks are gated, so a gate lost at this level fails here rather than
# in the top's sum (the specification's Clock gating of the register files)
[[goal]]
figure = "power_mw"
max = 40

# The clock gate checks in bank_store must stop the bench when a gate's enable
# leaves out a write
[[fault]]
patch = "tests/faults/narrow_write_gate.patch"
fails = "bench"
