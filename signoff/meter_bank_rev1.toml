# Meter bank of revision 1: release 1.2's base layers, with pre-color 3 forcing red and drop in metal
include = "signoff/meter_bank.limits.toml"
design = "designs/meter_bank_rev1.json"

# bank: the release 1.2 build; rev1: the change's build, with the patched
# sources, their synthesis and the metal-only change of the bank
[vars]
bank = "build/meter_bank"
rev1 = "build/rev1"
eco_bank = "build/rev1/meter_bank"

# The reference for equivalence is the patched RTL, synthesized again
[files]
synth = "$rev1/synth/meter_bank.v"
def = "$eco_bank/final/meter_bank.def"
gds = "$eco_bank/final/meter_bank.gds"

[frozen]
start = "$bank/final/meter_bank.def"
keep = ["ports", "base_layers", "pins", "outline"]
reason = "metal-only change of release 1.2: the new logic is made of spare cells placed with the release, and only the wires of the nets whose pins changed are routed again"

# The change's own targets: no cell added, removed or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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

# The change's committed views against its own hand-off build; the spare map
# marks the spares that the change uses
[[rebuilt]]
committed = "eco/revision1/views/meter_bank_spares.csv"
built = "$eco_bank/views/meter_bank_spares.csv"
