# Meter bank, functional mode

source [file join [file dirname [info script]] meter_bank_flow.sdc]

# Functional mode holds scan_en low. The layout flow leaves it free, so that
# the shift paths get their hold repair in the same pass.
set_case_analysis 0 [get_ports scan_en]
