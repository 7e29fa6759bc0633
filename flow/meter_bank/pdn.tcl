# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# The M5 straps are the bank's supply pins, and the top lands its own straps
# on them from above, so their pitch must stay regular. Width and pitch are
# derived in the specification (Power): each strap takes four columns of cuts
# at the top's landings, and VDD and VSS alternate every 1.488 um.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.504 -spacing 0.984 -pitch 2.976 -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Register files
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1 1 1 1}
add_pdn_connect -grid sram -layers {M4 M5}
