# Meter bank, functional mode at 1.0 GHz (the meter_bank sign-off)
#
# The same layout as the 1.25 GHz grade, timed at a 1.0 ns core clock with
# the 1.0 GHz port budgets: the top keeps 550 ps of an input path and 650 ps
# of an output path.
set bank_period 1000
set bank_input_delay 550
set bank_output_delay 650
source [file join [file dirname [info script]] meter_bank_flow.sdc]

# Functional mode holds scan_en low. The layout flow leaves it free, so that
# the shift paths get their hold repair in the same pass.
set_case_analysis 0 [get_ports scan_en]
