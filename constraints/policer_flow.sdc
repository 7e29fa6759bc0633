# Policer top, functional mode (ps, fF), for synthesis and layout
#
# The layout is built for the 1.25 GHz grade: a 0.8 ns core clock. The
# sign-off constraints of each grade set core_period before they read this
# file; read alone, as the flow reads it, it takes the grade's 800 ps. The
# lane and register port budgets are the same in both grades (the
# specification's Port budgets of the grade), and the crossings, the scan
# chain ends and the resets are bounded by one core period.
set read_alone [expr {![info exists core_period]}]
if {$read_alone} {
  set core_period 800
}

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# management clock
create_clock -name mgmt_clk -period 4000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 120 [get_clocks mgmt_clk]
set_clock_uncertainty -hold 10 [get_clocks mgmt_clk]

# scan_en is tied low by the chip in functional mode, which also keeps every
# clock gate's test enable off, so the gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The profile memories have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# lane requests and results
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set lane_inputs [get_ports {lane*_req_valid lane*_req_index[*] lane*_req_profile[*] lane*_req_length[*] lane*_req_color[*]}]
set lane_outputs [get_ports {lane*_req_ready lane*_res_*}]
set_input_delay {*}$core_outside -max 400 $lane_inputs
set_output_delay {*}$core_outside -max 450 $lane_outputs

# Flat timing counts the lanes' hold from the mean arrival over every
# register, the banks' 8,000 included, and the tree's offset between the
# top's flops and the banks' registers is set at SS and met there only to
# within half a delay stage (17 ps). In top run 32 the flat mean came 11 ps
# ahead of the top's own at SS, and a lane input missed hold by 3.2 ps; in top
# run 34, with 15 ps more for both, a lane output kept only 0.8 ps at FF,
# where the banks' registers see the clock about 50 ps after the top's return
# flops. Read alone, as the layout flow reads this file, the lane inputs
# count their hold with 15 ps more and the lane outputs with 20 ps more, so
# that the layout keeps that room; sign-off's constraints keep 0. The lane
# outputs had 30 ps until top run 39 (release 3.1's first build), where the
# flow's hold buffers on lane1_res_mark left flat setup at SS 3.4 ps short
# and its flat hold at FF 67.9 ps long; the strip keeps 30 ps.
set lane_input_hold_room [expr {$read_alone ? 15 : 0}]
if {![info exists lane_output_hold_room]} {
  set lane_output_hold_room [expr {$read_alone ? 20 : 0}]
}
set_input_delay {*}$core_outside -min [expr {-$lane_input_hold_room}] $lane_inputs
set_output_delay {*}$core_outside -min [expr {-$lane_output_hold_room}] $lane_outputs

# register port
set mgmt_outside [at_mean_arrival mgmt_clk]
set mgmt_inputs [get_ports {mgmt_req mgmt_write mgmt_addr[*] mgmt_wdata[*]}]
set mgmt_outputs [get_ports {mgmt_ack mgmt_rdata[*]}]
set_input_delay {*}$mgmt_outside -max 1800 $mgmt_inputs
set_input_delay {*}$mgmt_outside -min 0 $mgmt_inputs
set_output_delay {*}$mgmt_outside -max 1800 $mgmt_outputs
set_output_delay {*}$mgmt_outside -min 0 $mgmt_outputs

# scan chain ends
# The chains only shift in shift mode. In functional mode the scan inputs are
# at rest, so they keep a wire bound in place of a pin budget, and each
# scan_out is held at 0 by its gate. Chain 7 holds the management flops and
# counts from mgmt_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside 0 $core_scan_in
set_output_delay {*}$core_outside 0 $core_scan_out
set_input_delay {*}$mgmt_outside 0 [get_ports {scan_in[7]}]
set_output_delay {*}$mgmt_outside 0 [get_ports {scan_out[7]}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]

# In functional mode a scan input keeps only a wire bound, which ignores
# clock latency. At a bank's scan input the bank's timing view credits the
# bank's own clock insertion (registers 150 to 175 ps after the pin at SS)
# against the input buffers behind the pin, so the flow saw 125 ps of slack
# where flat timing, which counts those buffers in full, saw -35.2 ps on the
# strip's run from its scan pins to u_bank3 (strip run 05), and -23.2 ps on
# the compact top's run to u_bank2 (top run 40). Read alone, the bound to a
# bank's scan input is shorter by the banks' insertion.
if {$read_alone} {
  set bank_insertion 175
  set_max_delay [expr {$core_period - $bank_insertion}] -ignore_clock_latency \
    -from [get_ports {scan_in[*]}] -to [get_pins {u_bank*/scan_in[*]}]
}

# The clocks are asynchronous. Every crossing goes through a synchronizer or
# is sampled under a synchronized handshake, so only its wire delay is bounded
# and its hold check is dropped.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]

# The resets are asserted asynchronously and reach only the first stage of
# their synchronizers, so they get a wire bound and no hold check.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock mgmt_clk [get_ports mgmt_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins {u_core_reset?u_sync?first_stage*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports mgmt_rst_n] -to [get_pins {u_mgmt_reset?u_sync?first_stage*/D}]
set_false_path -hold -from [get_ports {core_rst_n mgmt_rst_n}]
