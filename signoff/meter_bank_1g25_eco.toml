# Meter bank of the 1.25 GHz grade after a metal-only ECO on spare cells
include = "signoff/meter_bank_1g25.limits.toml"
design = "designs/meter_bank_1g25.json"

# bank: the release build; eco_bank: the ECO build of tools/eco.mk
[vars]
bank = "build/meter_bank"
eco_bank = "build/eco/meter_bank"

# The ECO keeps the function, so the synthesized netlist stays the release one
[files]
synth = "$bank/synth/meter_bank.v"
def = "$eco_bank/final/meter_bank.def"
gds = "$eco_bank/final/meter_bank.gds"

[frozen]
start = "$bank/final/meter_bank.def"
keep = ["ports", "base_layers", "pins", "outline"]
reason = "metal-only ECO: new logic comes from spare cells placed at global placement, and only the wires of the nets whose pins changed are routed again"

[[mode]]
name = "func"
sdc = ["constraints/meter_bank_1g25_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/meter_bank_1g25_shift.sdc"]

# Port budgets of the partition at 0.8 ns, as in signoff/meter_bank_1g25.toml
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

# No [[rebuilt]] entries: the committed views in views/ are those of the
# release, and the spare cell map among them no longer holds once the ECO
# has used a spare.
