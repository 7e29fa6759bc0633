# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# The M5 straps are the bank's supply pins, and the top lands its own straps
# on them from above, so their pitch must stay regular. Width and pitch are
# derived in the specification (Power). The pitch is a tenth of the register
# file pairs' pitch, and the offset keeps every strap 0.39 um or more from
# the files' pin edges, where the M4 to M5 vias onto their supply bars broke
# the M4 spacing and width rules against the pin wires.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.504 -spacing 0.9432 -pitch 2.8944 -offset 0.3486
add_pdn_connect -grid core -layers {M1 M2}

# The rails carry little current, so two columns of cuts leave M3 and M4
# tracks free under the wide straps.
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2

# Register files
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1 1 1 1}
# The files have no layout of their own, so a via pad on one of their
# 0.096 um supply bars stands alone in the GDS. Wider vias take the bar's
# full height as their pad, an even multiple of the M4 width, which the deck
# forbids. Two columns of cuts keep the pad at 0.024 um.
add_pdn_connect -grid sram -layers {M4 M5} -max_columns 2
