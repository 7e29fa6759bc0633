# Strip top, functional mode (ps, fF), for layout: the compact top's
# constraints with the strip's own hold room on the lane outputs
#
# The strip signs off with the compact top's constraints (policer_func.sdc,
# policer_shift.sdc and their 1.25 GHz grade). This file is read by the
# strip's layout flow alone.
# The strip keeps 30 ps of hold room on the lane outputs in the flow.
# The flow also reads a copy of this file from its results folder; the
# compact top's file is then found beside the layout settings' SDC_FILE.
set compact_sdc [file join [file dirname [info script]] policer_flow.sdc]
if {![file exists $compact_sdc]} {
  set compact_sdc [file join [file dirname $::env(SDC_FILE)] policer_flow.sdc]
}
set lane_output_hold_room 30
source $compact_sdc

# The shorter bound into the banks' scan inputs, which the strip needed
# first (strip run 05), is now in the compact top's flow constraints.
