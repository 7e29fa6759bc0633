# Top of the 1.25 GHz grade after a metal-only ECO on spare cells, with the ECO bank placed in it
include = "signoff/policer_1g25.limits.toml"
design = "designs/policer_1g25.json"

# top: the release build; eco_bank and eco_top: the ECO builds of tools/eco.mk
[vars]
top = "build/policer"
eco_bank = "build/eco/meter_bank"
eco_top = "build/eco/policer"

# The ECO keeps the function, so the synthesized netlist stays the release one
[files]
synth = "$top/synth/policer.v"
def = "$eco_top/final/policer.def"
gds = "$eco_top/final/policer.gds"

[frozen]
start = "$top/final/policer.def"
keep = ["ports", "base_layers", "pins", "outline"]
reason = "metal-only ECO: new logic comes from spare cells placed at global placement, and only the wires of the nets whose pins changed are routed again"

[[mode]]
name = "func"
sdc = ["constraints/policer_1g25_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/policer_1g25_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, "u_bank*/scan_in*" = 0 }
ports = ["scan_in*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement; the banks' scan inputs are rewired by the stitching and read only while scan_en is 1. Each scan_out is gated by scan_en at its pin, so it is 0 with scan_en held at 0, as in the RTL, and is compared"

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

# No [[rebuilt]] entries: the committed views in views/ are those of the
# release, and the spare cell map among them no longer holds once the ECO
# has used a spare.
