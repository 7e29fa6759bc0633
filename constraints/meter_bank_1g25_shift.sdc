# Meter bank, scan shift mode of the 1.25 GHz grade (the meter_bank_1g25 sign-off)
#
# Scan shifts at 100 MHz in both grades, so the shift constraints are those
# of the 1.0 GHz sign-off.
source [file join [file dirname [info script]] meter_bank_shift.sdc]
