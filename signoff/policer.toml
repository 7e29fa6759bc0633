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
hold = { scan_en = 0, "u_bank*/scan_in*" = 0 }
ports = ["scan_in*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement; the banks' scan inputs are rewired by the stitching and read only while scan_en is 1. Each scan_out is gated by scan_en at its pin, so it is 0 with scan_en held at 0, as in the RTL, and is compared"

[[macro]]
name = "meter_bank"
lef = "build/meter_bank/views/meter_bank.lef"
gds = "build/meter_bank/final/meter_bank.gds"
lib = { slow = "build/meter_bank/views/meter_bank_slow.lib", typical = "build/meter_bank/views/meter_bank_typical.lib", fast = "build/meter_bank/views/meter_bank_fast.lib" }
# Each bank copy counts with the power of this grade's bank run
report = "build/signoff/meter_bank/report.json"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Round-robin order of every bank's arbiter after idle cycles and management slots
[[extra_bench]]
top = "arbitration_order_tb"
files = ["tests/arbitration_order_tb.sv"]
plusargs = ["+seed=1"]

# Pace of bank 0's sweep at TICK 0 and 1 under traffic on the memory of each next visit
[[extra_bench]]
top = "sweep_pace_tb"
files = ["tests/sweep_pace_tb.sv"]
plusargs = ["+seed=1", "+seed=1 +tick=1"]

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

# Committed views for chip integration against those that make handoff builds
[[rebuilt]]
committed = "views/policer.lef"
built = "build/handoff/lef/policer.lef"

[[rebuilt]]
committed = "views/policer_slow.lib"
built = "build/handoff/lib/policer_slow.lib"

[[rebuilt]]
committed = "views/policer_typical.lib"
built = "build/handoff/lib/policer_typical.lib"

[[rebuilt]]
committed = "views/policer_fast.lib"
built = "build/handoff/lib/policer_fast.lib"

[[rebuilt]]
committed = "views/policer_shift_slow.lib"
built = "build/handoff/lib/policer_shift_slow.lib"

[[rebuilt]]
committed = "views/policer_shift_typical.lib"
built = "build/handoff/lib/policer_shift_typical.lib"

[[rebuilt]]
committed = "views/policer_shift_fast.lib"
built = "build/handoff/lib/policer_shift_fast.lib"

[[rebuilt]]
committed = "views/policer_func.sdc"
built = "build/handoff/sdc/policer_func.sdc"

[[rebuilt]]
committed = "views/policer_shift.sdc"
built = "build/handoff/sdc/policer_shift.sdc"

[[rebuilt]]
committed = "views/policer_1g25_func.sdc"
built = "build/handoff/sdc/policer_1g25_func.sdc"

[[rebuilt]]
committed = "views/policer_1g25_shift.sdc"
built = "build/handoff/sdc/policer_1g25_shift.sdc"

[[rebuilt]]
committed = "views/policer_spares.csv"
built = "build/handoff/spares/policer_spares.csv"

# Power goal of release 2.1 at 1.0 GHz, on the sign-off workload: the register
# files' clocks are gated, so a gate lost at this level fails here rather than
# in the top's sum (the specification's Clock gating of the register files)
[[goal]]
figure = "power_mw"
max = 170
