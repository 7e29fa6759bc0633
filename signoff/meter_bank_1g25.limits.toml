# Meter bank partition, 1.25 GHz grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Memory power scales with the clock: 2 mW at 1.0 GHz
[power]
macro_mw.fakeregfile_128x64 = 2.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# The outline at the 1.0 GHz RTL freeze, so that one layout signs both clocks
[[goal]]
figure = "die_area_um2"
max = 7370
