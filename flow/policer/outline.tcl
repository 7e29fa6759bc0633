# Die outline of the top from the bank's abstract: prints "0 0 width height" in um
#   tclsh outline.tcl BANK.lef BAND_HEIGHT CHANNEL_HEIGHT ASPECT

lassign $argv lef band channel aspect

set text [read [open $lef]]
if {![regexp {MACRO\s+meter_bank\M.*?\mSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> bank_width bank_height]} {
    error "no size for meter_bank in $lef"
}

# Two banks, their channel and the band make the height; the width follows
# from the aspect ratio, and the spine takes what the two banks leave.
# Both round up to whole rows (0.27 um) and sites (0.054 um).
set height [expr {ceil((2 * $bank_height + $channel + $band) / 0.27 - 1e-6) * 0.27}]
set width [expr {ceil($aspect * $height / 0.054 - 1e-6) * 0.054}]
set spine [expr {$width - 2 * $bank_width}]
if {$spine < 2 * 16.72 + 2 * 10.0} {
    error "spine of [format %.1f $spine] um leaves no room beside the profile memories"
}
puts [format "0 0 %.3f %.3f" $width $height]
