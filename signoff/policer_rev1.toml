# Top of revision 1: release 1.2's base layers with STATUS[7:4] reading 1, on the bank of revision 1
include = "signoff/policer.limits.toml"
design = "designs/policer_rev1.json"

# top: the release 1.2 build; rev1: the change's build, with the patched
# sources, their synthesis and the metal-only changes of both levels
[vars]
top = "build/policer"
rev1 = "build/rev1"
eco_bank = "build/rev1/meter_bank"
eco_top = "build/rev1/policer"

# The reference for equivalence is the patched RTL, synthesized again
[files]
synth = "$rev1/synth/policer.v"
def = "$eco_top/final/policer.def"
gds = "$eco_top/final/policer.gds"

[frozen]
start = "$top/final/policer.def"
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
sdc = ["constraints/policer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/policer_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, "u_bank*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement; the banks' scan inputs are rewired by the stitching and read only while scan_en is 1"

[[macro]]
name = "meter_bank"
lef = "$eco_bank/views/meter_bank.lef"
gds = "$eco_bank/final/meter_bank.gds"
lib = { slow = "$eco_bank/views/meter_bank_slow.lib", typical = "$eco_bank/views/meter_bank_typical.lib", fast = "$eco_bank/views/meter_bank_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# The register port ignores the byte offset of its word addresses
[[allow]]
what = "unread_input"
names = ["mgmt_addr[0]", "mgmt_addr[1]"]
reason = "registers are 32-bit words, so address bits [1:0] select nothing"

# Clock-domain crossings of the register port and the resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.first_stage"]
modes = ["func"]
reason = "outside pin, released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["mgmt_rst_n"]
to = ["u_mgmt_reset.u_sync.first_stage"]
modes = ["func"]
reason = "outside pin, released through the management reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_mgmt_port.request", "u_mgmt_regs.port_done", "u_init.run"]
reason = "four-phase request and completion levels, and the initialization-done level read by STATUS"

[[crossing]]
scheme = "qualified"
from = ["u_mgmt_port.held_write", "u_mgmt_port.held_addr", "u_mgmt_port.held_wdata"]
to = ["u_mgmt_regs.command_write", "u_mgmt_regs.command_addr", "u_mgmt_regs.command_wdata"]
reason = "held by the port from the request until the completion is seen, and sampled in the core behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_mgmt_regs.port_rdata"]
to = ["u_mgmt_port.mgmt_rdata"]
reason = "held by the core with the completion level, and sampled in the port behind the synchronized completion"

# Scan data reaches the banks' chains; functional mode holds scan_en at 0
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_bank*.scan_in"]
reason = "scan shift data, captured only while scan_en is 1 in shift mode"

# The change's committed views against its own hand-off build; the spare maps
# mark the spares that the change uses
[[rebuilt]]
committed = "eco/revision1/views/policer.lef"
built = "$rev1/handoff/lef/policer.lef"

[[rebuilt]]
committed = "eco/revision1/views/policer_slow.lib"
built = "$rev1/handoff/lib/policer_slow.lib"

[[rebuilt]]
committed = "eco/revision1/views/policer_typical.lib"
built = "$rev1/handoff/lib/policer_typical.lib"

[[rebuilt]]
committed = "eco/revision1/views/policer_fast.lib"
built = "$rev1/handoff/lib/policer_fast.lib"

[[rebuilt]]
committed = "eco/revision1/views/policer_func.sdc"
built = "$rev1/handoff/sdc/policer_func.sdc"

[[rebuilt]]
committed = "eco/revision1/views/policer_shift.sdc"
built = "$rev1/handoff/sdc/policer_shift.sdc"

[[rebuilt]]
committed = "eco/revision1/views/policer_spares.csv"
built = "$rev1/handoff/spares/policer_spares.csv"
