# Setup repair before legalization
# The crossbar's registered lane selects each fan out to about 110 mux
# inputs, and the long runs from the banks to the return and ECC registers
# in the band get chains of small buffers. A setup pass here sizes both, so
# that timing at placement shows the floorplan rather than unrepaired nets.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
