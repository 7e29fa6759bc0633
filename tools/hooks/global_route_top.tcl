# Router settings of the top for global routing and after

# Without this the router's repair buffers every net that runs over a bank or
# into one against crosstalk from the bank's own wires, which no limit of the
# design asks for. At the top that took 7,649 buffers.
set_signoff_parts -noise_cures 0
