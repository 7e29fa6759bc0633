# Meter bank, functional mode of the 1.25 GHz grade (the meter_bank_1g25 sign-off)
#
# A 0.8 ns core clock; the top keeps 520 ps of an input path and 580 ps of an
# output path (the specification's Port budgets of the grade).
set bank_period 800
set bank_input_delay 520
set bank_output_delay 580
source [file join [file dirname [info script]] meter_bank_flow.sdc]

# Functional mode holds scan_en low. The layout flow leaves it free, so that
# the shift paths get their hold repair in the same pass.
set_case_analysis 0 [get_ports scan_en]
