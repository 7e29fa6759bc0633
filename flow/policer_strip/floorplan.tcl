# Floorplan of the strip: banks in one column, profile memories on the west edge, regions of the spine

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] ../scripts/regions.tcl]

set block [ord::get_db_block]
set plan [strip_plan]
set die_width [dict get $plan die_width]
set die_height [dict get $plan die_height]

# banks
# One column along the east edge, u_bank0 at the north to u_bank3 at the
# south, every one mirrored (MY) so that its port edge faces the spine.
set banks [instances_of $block meter_bank]
if {[llength $banks] != 4} {
    error "expected four meter_bank instances, found [llength $banks]"
}
foreach inst $banks {
    if {![regexp {u_bank([0-3])$} [$inst getName] -> number]} {
        error "unexpected bank instance [$inst getName]"
    }
    lassign [dict get $plan banks $number] x y
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
}

# profile memories
# A column on the west edge, each lane's memory beside the bank of its
# number, mirrored so that its pins face east onto the rows. The lane pins
# on M6 pass over them.
set memories [instances_of $block fakeram_256x128]
if {[llength $memories] != 4} {
    error "expected four fakeram_256x128 instances, found [llength $memories]"
}
foreach inst $memories {
    if {![regexp {u_profile([0-3])} [$inst getName] -> lane]} {
        error "no lane number in [$inst getName]"
    }
    lassign [dict get $plan memories $lane] x y
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
}

# channels
# The gaps between banks and between memories carry wires only: their rows
# are cut, so that no cell or tap lands where the macro grids' straps leave
# the rails unfed.
set gaps {}
foreach {upper lower} {0 1 1 2 2 3} {
    lassign [dict get $plan banks $lower] x y width height
    lappend gaps [expr {$y + $height}] [lindex [dict get $plan banks $upper] 1] [list $x $die_width]
    lassign [dict get $plan memories $lower] x y width height
    lappend gaps [expr {$y + $height}] [lindex [dict get $plan memories $upper] 1] \
        [list 0 [dict get $plan rows_west]]
}
cut_rows $block $gaps

# placement regions
# The rows between the memory column and the banks hold the top's logic.
# Each bank's crossbar select and register take a strip along the bank's
# port edge. The four queues, the four arbiters and the time counter stand
# together in one region west of those strips, centred on the middle
# channel, so that the arbitration loop (queue heads, arbiters, grant and
# pop) stays short; held under their own lanes' pins, the queues put the
# loop's ends 270 um apart. The mgmt_clk side of the management block sits
# at the north end beside its pins.
set rows_west [dict get $plan rows_west]
set rows_east [dict get $plan rows_east]
set crossbar_west [expr {$rows_east - $::env(POLICER_STRIP_CROSSBAR_WIDTH)}]
set middle [dict get $plan middle]
set half [expr {$::env(POLICER_STRIP_MIDDLE_HEIGHT) / 2.0}]
set ports {}
foreach bterm [$block getBTerms] {
    if {[string match mgmt_* [$bterm getName]]} {
        lappend ports [$bterm getName]
    }
}
make_region $block management {u_mgmt_port.* u_mgmt_reset.*} $ports \
    $rows_west [expr {$die_height - $::env(POLICER_STRIP_MANAGEMENT_HEIGHT)}] $crossbar_west $die_height

foreach number {0 1 2 3} {
    lassign [dict get $plan banks $number] x y width height
    make_region $block crossbar$number [list u_crossbar$number.*] {} \
        $crossbar_west $y $rows_east [expr {$y + $height}]
}

# lane output registers
# Each lane's output registers (valid, color, mark and drop) and the
# inverters behind them take a box in the rows nearest the lane's result
# pins, across their span and a row margin either side. Left to the placer,
# lane 0's stood where the four banks' results meet, 190 um from its pins.
# The return register in front of them stays where the results meet, since
# its path to the output register has a whole cycle; the output delay of
# the pipeline then no longer pays for a wire along the strip.
set outputs {}
set output_width $::env(POLICER_STRIP_OUTPUT_WIDTH)
set output_margin $::env(POLICER_STRIP_OUTPUT_MARGIN)
foreach lane {0 1 2 3} {
    set low {}
    set high {}
    foreach bterm [$block getBTerms] {
        if {[string match lane${lane}_res_* [$bterm getName]]} {
            set y [ord::dbu_to_microns [[$bterm getBBox] yCenter]]
            set low [expr {$low eq {} ? $y : min($low, $y)}]
            set high [expr {$high eq {} ? $y : max($high, $y)}]
        }
    }
    if {$low eq {}} {
        error "lane $lane has no result pins"
    }
    set box [list $rows_west [expr {$low - $output_margin}] \
        [expr {$rows_west + $output_width}] [expr {$high + $output_margin}]]
    # The database keeps the backslashes of the netlist's escaped names.
    set registers {}
    foreach {bus bit} [list valid $lane mark $lane drop $lane color [expr {2 * $lane}] color [expr {2 * $lane + 1}]] {
        lappend registers [format {u_return.lane_%s\\\[%d\\\]*} $bus $bit]
    }
    make_port_region $block output$lane $registers {*}$box
    lappend outputs $box
}

# The middle region is made last. The arbiters' logic also reads the
# management registers, the banks' sweep requests and the logic that only
# other units feed: those inputs neither keep a cell out of the region nor
# bring it in, or the legalizer would push the arbiters' logic outside it.
make_region $block middle $::env(POLICER_STRIP_MIDDLE_UNITS) {} \
    [expr {$rows_west + $::env(POLICER_STRIP_MEMORY_FRONT)}] [expr {$middle - $half}] \
    $crossbar_west [expr {$middle + $half}] 1 $outputs

