# Policer subsystem top in the strip slot, 1.25 GHz grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Memory power scales with the clock: 4 mW at 1.0 GHz
[power]
macro_mw.fakeram_256x128 = 5.0

# Crossings between the clocks: at most one core period
[timing]
max_delay_ns = 0.8

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Lane budgets as at 1.0 GHz: the ingress pipelines' wires to the pins keep their length
[[timing.port]]
name = "lane*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "mgmt_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_spread_ops_per_cycle"
min = 3.99

[[goal]]
figure = "bench_one_bank_ops_per_cycle"
min = 0.99

[[goal]]
figure = "bench_one_meter_ops_per_cycle"
min = 0.49

[[goal]]
figure = "bench_latency_max_cycles"
max = 16

# The slot beside the ingress pipelines' column: at most 128 um west to east and 400 um north to south
[[goal]]
figure = "die_width_um"
max = 128

[[goal]]
figure = "die_height_um"
max = 400
