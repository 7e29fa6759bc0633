# Rehearsal: a spare buffer in front of a strip top register with setup to spare
eco_buffer_pin {u_crossbar1.select_valid$_SDFF_PP0_/D} buf
