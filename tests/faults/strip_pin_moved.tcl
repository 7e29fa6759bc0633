# deliberate test bug: a copy of the strip's placed layout with lane 3's
# request valid pin moved into lane 0's quarter of the west edge, beside
# u_bank0, just below lane 0's own pins

read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set bank [[$block findInst u_bank0] getBBox]
set y [expr {[ord::dbu_to_microns [$bank yMin]] + 0.5}]
place_pin -pin_name lane3_req_valid -layer M6 -location [list 0 $y] -force_to_die_boundary
write_db $::env(FAULT_OUT)
