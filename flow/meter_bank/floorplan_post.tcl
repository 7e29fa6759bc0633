# After the floorplan

source [file join [file dirname [info script]] ../scripts/scan_swap.tcl]

# Register-file clock gates before the tree
# Under ideal clocks the placer and the repairs time a clock gate's enable as
# if the gate fed a subtree, far ahead of the registers, and the sweep's
# compare into the read gates then read -110 ps and pulled the placement out
# of shape. The tree hook hangs each write gate where a leaf buffer stands and
# each read gate one buffer higher (clock_post.tcl); after the tree their
# clock pins lead the registers' mean arrival by about 45 and 80 ps at the
# slow corner, so those latencies stand on them until the tree is built
# (clock_pre.tcl takes them off).
set_clock_latency -45 [get_pins -quiet u_store*.u_write_gate.u_icg/CLK]
set_clock_latency -80 [get_pins -quiet u_store*.u_read_gate.u_icg/CLK]
