# Setup repair before legalization
# The crossbar's registered lane selects each fan out to about 110 mux
# inputs, and the placer's buffering leaves those trees slow. A setup pass
# here sizes them, so that timing at placement shows the floorplan rather
# than unrepaired nets.
#
# The bank's views count the bank's own clock tree in their arcs, and the
# top's tree will reach the bank clock pins that much earlier than its own
# flops. With ideal clocks the pins get that offset here, or every bank
# input would show the whole insertion delay as a hold miss and get padded.
set_clock_latency -$::env(POLICER_BANK_INSERTION) [get_pins u_bank*/core_clk]
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -skip_last_gasp
