# Policer top, scan shift mode (ps, fF)
#
# Scan shifts at 100 MHz in both grades; the crossings and the resets keep the
# bound of the grade's functional mode, one core period. The sign-off
# constraints of the 1.25 GHz grade set core_period to 800 before they read
# this file.
if {![info exists core_period]} {
  set core_period 1000
}

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk mgmt_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk mgmt_clk}]

# The chains shift with scan_en high, which also opens every clock gate.
# Once the chains are stitched, the scan_en pin's buffer feeds the eight
# scan_out gates and scan_en_tree, the root of the buffering to every scan
# enable and test enable. That root holds 1 and the pin stays live, because
# it carries the first bit of each unload (scan chain ends, below). A netlist
# without the stitch holds the pin itself.
set scan_enable_root [get_pins -quiet scan_en_tree/Y]
if {[llength $scan_enable_root] > 0} {
  set_case_analysis 1 $scan_enable_root
} else {
  set_case_analysis 1 [get_ports scan_en]
}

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

# ports
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set mgmt_outside [at_mean_arrival mgmt_clk]
# Chain 7 holds the management flops and shifts on mgmt_clk.
set core_inputs [get_ports {lane*_req_valid lane*_req_index[*] lane*_req_profile[*] lane*_req_length[*] lane*_req_color[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {lane*_req_ready lane*_res_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set mgmt_inputs [get_ports {mgmt_req mgmt_write mgmt_addr[*] mgmt_wdata[*] scan_in[7]}]
set mgmt_outputs [get_ports {mgmt_ack mgmt_rdata[*] scan_out[7]}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$mgmt_outside -max 2000 $mgmt_inputs
set_input_delay {*}$mgmt_outside -min 0 $mgmt_inputs
set_output_delay {*}$mgmt_outside -max 2000 $mgmt_outputs
set_output_delay {*}$mgmt_outside -min 0 $mgmt_outputs

# First bit of an unload
# A capture leaves scan_en low, so the gates hold scan_out at 0, and the
# captured bit of each chain's last flop reaches its pin only when scan_en
# rises, ahead of the first shift edge. The path from the scan_en pin through
# a gate to scan_out is held to 250 ps, which a gate beside its pin meets and
# a gate fed from the end of the scan-enable buffering misses. A delay bound
# to an output port would count the port's 2000 ps output delay, and timers
# take no inner pin as its end, so the bound is an input delay instead:
# scan_en arrives at the latest 250 ps, plus the uncertainty, before the
# scan outputs' 2000 ps output delay begins, and at the earliest with the
# clock, like every input. Each chain's scan_out is timed on its own
# clock, so the launch of scan_en under the other clock is false.
set scan_en_bound 250
set scan_en_delay [expr {10000 - 2000 - 30 - $scan_en_bound}]
set_input_delay {*}$core_outside -max $scan_en_delay [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$mgmt_outside -max $scan_en_delay -add_delay [get_ports scan_en]
set_input_delay {*}$mgmt_outside -min 0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_ports {scan_out[7]}]
set_false_path -from [get_clocks mgmt_clk] -through [get_ports scan_en] \
  -to [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# The management chain shifts on mgmt_clk alone, and the two clocks still meet
# at the crossings, which keep the same bound as in functional mode.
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
