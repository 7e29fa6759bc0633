# Rehearsal: a spare buffer in front of a bank register with setup to spare
eco_buffer_pin {u_peak_bucket.burst_over_length_q[5]$_DFF_P_/D} buf
