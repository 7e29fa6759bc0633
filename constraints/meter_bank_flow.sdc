# Meter bank constraints for synthesis and layout, in ps and fF
#
# The layout is built for the 1.25 GHz grade: a 0.8 ns core clock, and the
# port budgets of that grade (the specification's Port budgets of the grade).
# The sign-off constraints of each grade set bank_period, bank_input_delay and
# bank_output_delay before they read this file; read alone, as the flow
# reads it, it takes the grade's values.
foreach {name value} {bank_period 800 bank_input_delay 520 bank_output_delay 580} {
  if {![info exists $name]} {
    set $name $value
  }
}

# Core clock
create_clock -name core_clk -period $bank_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have only a typical view, so their own delays get 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# A register of the top launches every input and captures every output. The
# top keeps bank_input_delay of an input path and bank_output_delay of an
# output path for its crossbar, spine registers and wires, so each counts from
# the mean clock arrival at the bank's registers. At 0.8 ns the top keeps
# 520 ps in and 580 ps out, and the bank 250 ps from a pin to a register and
# 190 ps from a register to a pin after the uncertainty; at 1.0 GHz the top
# keeps 550 and 650 ps.
source /opt/signoff/sdc.tcl
set data_inputs [all_inputs -no_clocks]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $bank_input_delay $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $bank_output_delay [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Scan enable
# The functional modes hold scan_en by case analysis and shift runs at
# 100 MHz, so only the layout times it here. Half a period leaves its buffer
# tree to the 2,000 scan flops room without charging the tree to the
# functional input budget.
set_input_delay {*}$outside -max [expr {$bank_period / 2}] [get_ports scan_en]
