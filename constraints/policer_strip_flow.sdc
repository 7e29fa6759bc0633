# Strip top, functional mode (ps, fF), for layout: the compact top's
# constraints and one bound that the strip's floorplan needs
#
# The strip signs off with the compact top's constraints (policer_func.sdc,
# policer_shift.sdc and their 1.25 GHz grade). This file is read by the
# strip's layout flow alone.
# The flow also reads a copy of this file from its results folder; the
# compact top's file is then found beside the layout settings' SDC_FILE.
set compact_sdc [file join [file dirname [info script]] policer_flow.sdc]
if {![file exists $compact_sdc]} {
  set compact_sdc [file join [file dirname $::env(SDC_FILE)] policer_flow.sdc]
}
source $compact_sdc

# Scan inputs into the banks
# In functional mode a scan input keeps only a wire bound, which ignores
# clock latency. At a bank's scan input the bank's timing view credits the
# bank's own clock insertion (registers 150 to 175 ps after the pin at SS)
# against the input buffers behind the pin, so the flow saw 125 ps of slack
# where flat timing, which counts those buffers in full, saw -35.2 ps on the
# run from the north end's scan pins to u_bank3 (strip run 05). The flow
# takes the bound to a bank's scan input shorter by the banks' insertion.
if {$read_alone} {
  set bank_insertion 175
  set_max_delay [expr {$core_period - $bank_insertion}] -ignore_clock_latency \
    -from [get_ports {scan_in[*]}] -to [get_pins {u_bank*/scan_in[*]}]
}
