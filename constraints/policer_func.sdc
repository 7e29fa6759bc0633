# Policer top, functional mode at 1.0 GHz (the policer sign-off)
#
# The same layout as the 1.25 GHz grade, timed at a 1.0 ns core clock.
set core_period 1000
source [file join [file dirname [info script]] policer_flow.sdc]
