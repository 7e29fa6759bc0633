# Router settings of the top, set before global placement and kept in the database

# Every port that switches must keep a buffer of its own for sign-off. The
# router's repairs took out the port buffers of 42 inputs at placement and
# after the tree, so they are kept.
set_opt_config -keep_port_buffers 1

# Without this the router's repair buffers every net that runs over a bank or
# into one against crosstalk from the bank's own wires, which no limit of the
# design asks for. At global route that took 7,649 buffers.
set_signoff_parts -noise_cures 0
