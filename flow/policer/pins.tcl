# Pin placement: lanes and core clock on the north edge, register port and scan on the west

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# north edge
# Each lane owns a quarter of the edge, lanes 0 to 3 from west to east, and
# its pins are spread evenly there in the order of the pin order file. The
# core clock sits at the centre with the reset just east of it.
set order [open $::env(POLICER_PIN_ORDER)]
gets $order
set lane_pins {{} {} {} {}}
while {[gets $order line] >= 0} {
    set pin [lindex [split $line ,] 0]
    if {[regexp {^lane([0-3])_} $pin -> lane]} {
        lset lane_pins $lane [concat [lindex $lane_pins $lane] [list $pin]]
    }
}
close $order

set quarter [expr {$die_width / 4}]
set margin 2.0
for {set lane 0} {$lane < 4} {incr lane} {
    set pins [lindex $lane_pins $lane]
    set start [expr {$lane * $quarter + $margin}]
    set step [expr {($quarter - 2 * $margin) / ([llength $pins] - 1)}]
    foreach pin $pins {
        place_pin -pin_name $pin -layer M7 -location [list $start $die_height] -force_to_die_boundary
        set start [expr {$start + $step}]
    }
}
place_pin -pin_name core_clk -layer M7 -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M7 -location [list [expr {$die_width / 2 + 1.0}] $die_height] -force_to_die_boundary

# west edge
# The register port and scan enter beside the management block at the west
# end of the band, top down in the order below.
set west_pins {}
foreach pattern {mgmt_clk mgmt_rst_n mgmt_req mgmt_write mgmt_addr* mgmt_wdata* mgmt_ack mgmt_rdata* scan_en scan_in* scan_out*} {
    set names {}
    foreach term [$block getBTerms] {
        if {[string match $pattern [$term getName]]} {
            lappend names [$term getName]
        }
    }
    lappend west_pins {*}[lsort -dictionary $names]
}
set band_bottom [expr {$die_height - $::env(POLICER_BAND_HEIGHT)}]
set top [expr {$die_height - 1.0}]
set step [expr {($top - $band_bottom - 1.0) / ([llength $west_pins] - 1)}]
foreach pin $west_pins {
    place_pin -pin_name $pin -layer M6 -location [list 0 $top] -force_to_die_boundary
    set top [expr {$top - $step}]
}
