# Floorplan of the top: banks, profile memories, plain channels and the band's regions

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

source [file join [file dirname [info script]] ../scripts/regions.tcl]

# banks
# Every bank's port edge faces the spine: the western pair stays at R0 with
# its pins on the east edge, the eastern pair is mirrored (MY). The north
# banks sit a channel above the south ones, and the band takes the rest.
set banks [instances_of $block meter_bank]
if {[llength $banks] != 4} {
    error "expected four meter_bank instances, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set channel $::env(POLICER_CHANNEL_HEIGHT)
set north_y [expr {$bank_height + $channel}]
set east_x [expr {$die_width - $bank_width}]

foreach inst $banks {
    if {![regexp {u_bank([0-3])$} [$inst getName] -> number]} {
        error "unexpected bank instance [$inst getName]"
    }
    set x [expr {$number % 2 ? $east_x : 0}]
    set y [expr {$number < 2 ? $north_y : 0}]
    set orientation [expr {$number % 2 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# profile memories
# Two columns back to back on the spine's centre line, pins facing outward:
# lanes 0 and 1 on the west side, 2 and 3 on the east. The outer lanes take
# the north slots, which are nearer the band.
set memories [instances_of $block fakeram_256x128]
if {[llength $memories] != 4} {
    error "expected four fakeram_256x128 instances, found [llength $memories]"
}
set memory_master [[lindex $memories 0] getMaster]
set memory_width [ord::dbu_to_microns [$memory_master getWidth]]
set memory_height [ord::dbu_to_microns [$memory_master getHeight]]
set centre [expr {$die_width / 2}]
# Each memory is centred on its bank's height. A bank lower than a memory
# puts the south one on the die edge and the north one under the band.
set inset [expr {($bank_height - $memory_height) / 2}]
set south_memory_y [expr {max($inset, 0.0)}]
set north_memory_y [expr {min($north_y + $inset, $north_y + $bank_height - $memory_height)}]
if {$north_memory_y - $south_memory_y - $memory_height < 1.0} {
    error "the spine below the band is too low for two profile memories"
}

foreach inst $memories {
    if {![regexp {u_profile([0-3])} [$inst getName] -> lane]} {
        error "no lane number in [$inst getName]"
    }
    set west [expr {$lane < 2}]
    set x [expr {$west ? $centre - $memory_width : $centre}]
    set y [expr {$lane == 0 || $lane == 3 ? $north_memory_y : $south_memory_y}]
    set orientation [expr {$west ? "R0" : "MY"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# channels
# The gaps between the north and south banks, and between the north and
# south profile memories, carry wires only. Their rows are cut, so no cell
# or tap lands where the straps of the macro grids leave the rails unfed.
set bank_gap [list $bank_height $north_y [list 0 $bank_width $east_x $die_width]]
set memory_gap [list [expr {$south_memory_y + $memory_height}] $north_memory_y \
    [list [expr {$centre - $memory_width}] [expr {$centre + $memory_width}]]]
cut_rows $block [concat $bank_gap $memory_gap]

# band
# The mgmt_clk side of the management block (port handshake, held address
# and data, reset synchronizer) sits at the west end of the band beside its
# pins. The lane queues, arbiters, time counter, result return and core
# reset share the rest of the band, in one region: held each under its own
# lane's pins, the queues lost about 350 ps on the arbiter paths.
set band_bottom [expr {$north_y + $bank_height}]
set ports {}
foreach bterm [$block getBTerms] {
    if {[string match mgmt_* [$bterm getName]]} {
        lappend ports [$bterm getName]
    }
}
make_region $block management {u_mgmt_port.* u_mgmt_reset.*} $ports \
    0 $band_bottom $::env(POLICER_MANAGEMENT_WIDTH) $die_height
make_region $block lanes {u_queue* u_arbiter* u_time.* u_return.* u_init.* u_core_reset.*} {} \
    $::env(POLICER_MANAGEMENT_WIDTH) $band_bottom $die_width $die_height

# crossbars
# Each bank's crossbar select and register sit in a strip of the spine along
# the bank's port edge. The rest of the spine, next to the profile memories,
# stays open for their address logic, hold cells and the repeaters of the
# runs between the band and the south banks.
set halo $::env(MACRO_ROWS_HALO_X)
set strip $::env(POLICER_CROSSBAR_WIDTH)
foreach number {0 1 2 3} {
    set bottom [expr {$number < 2 ? $north_y : 0}]
    if {$number % 2} {
        set right [expr {$east_x - $halo}]
        set left [expr {$right - $strip}]
    } else {
        set left [expr {$bank_width + $halo}]
        set right [expr {$left + $strip}]
    }
    make_region $block crossbar$number [list u_crossbar$number.*] {} \
        $left $bottom $right [expr {$bottom + $bank_height}]
}
