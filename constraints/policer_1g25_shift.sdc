# Policer top, scan shift mode of the 1.25 GHz grade (the policer_1g25 sign-off)
set core_period 800
source [file join [file dirname [info script]] policer_shift.sdc]
