# Die outline of the strip top from the bank's abstract: prints "0 0 width height" in um
#   tclsh outline.tcl BANK.lef SPINE_WIDTH CHANNEL_HEIGHT NORTH_BAND SOUTH_BAND

lassign $argv lef spine channel north south

set text [read [open $lef]]
if {![regexp {MACRO\s+meter_bank\M.*?\mSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> bank_width bank_height]} {
    error "no size for meter_bank in $lef"
}

# The four banks stand in one column along the east edge with a plain
# channel between each pair, under a band at the north end and above one at
# the south end; the spine on their west side takes the profile memories and
# the top's rows. Both figures round up to whole rows (0.27 um) and sites
# (0.054 um).
set height [expr {ceil((4 * $bank_height + 3 * $channel + $north + $south) / 0.27 - 1e-6) * 0.27}]
set width [expr {ceil(($bank_width + $spine) / 0.054 - 1e-6) * 0.054}]
if {$width > 128.0 || $height > 400.0} {
    error [format "outline %.3f x %.3f um is outside the 128 x 400 um slot" $width $height]
}
if {$spine < 16.72 + 2 * 2.0 + 14.0} {
    error "spine of [format %.1f $spine] um leaves under 14 um of rows beside the profile memories"
}
puts [format "0 0 %.3f %.3f" $width $height]
