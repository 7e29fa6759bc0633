# Supply grid of the top: rails on M1 and M2, straps on M5 over the logic, M8 and M9 over everything

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M5 matches the banks' own straps, so M6 and M7 stay free for signals. The
# upper vias keep the deck's cut spacing, which the default arrays break.
# The M5 to M8 stacks keep to five rows of cuts, because their M6 pads must
# be at most 0.64 um tall. With the 14 rows that an M8 strap allows, the pads
# were 1.5 um tall and broke that rule at every crossing.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# The M8 straps cross every bank strap on a regular pitch, so each bank strap
# is landed every 4 um along its length whatever the bank's place. The pitch
# and widths are derived in the specification (Power). The 1 um width and
# spacing are the least that the deck allows for M8 straps this long.
add_pdn_stripe -grid top -layer M8 -width 1.0 -spacing 1.0 -pitch 4.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
# The banks' GDS defines vias of the default names with their own pads, and
# the GDS merge keeps one cell for each name, so the top's stacks take a cut
# pitch of their own and with it names that no bank via has.
add_pdn_connect -grid top -layers {M2 M5} -cut_pitch 0.06
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.114 -max_rows 5
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# banks
# Each bank brings its straps up to M5; the top's M8 straps land on them.
define_pdn_grid -name bank -macro -cells meter_bank -voltage_domains CORE -halo 0
add_pdn_connect -grid bank -layers {M5 M8} -cut_pitch 0.114 -max_rows 5

# profile memories
# Their supply pins are M4 bars across the macro, crossed here by M5 straps.
# With a halo the grid added a short M8 strap of each net below the south
# memories, 0.06 um apart, where long M8 edges need 1 um.
define_pdn_grid -name memory -macro -cells fakeram_256x128 -voltage_domains CORE -halo 0
add_pdn_stripe -grid memory -layer M5 -width 0.216 -spacing 0.168 -pitch 2.7 -offset 1.0
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M8} -cut_pitch 0.114 -max_rows 5
