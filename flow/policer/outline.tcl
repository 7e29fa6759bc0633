# Die outline of the top from the bank's abstract: prints "0 0 width height" in um
#   tclsh outline.tcl BANK.lef BAND_HEIGHT SPINE_WIDTH CHANNEL_HEIGHT

lassign $argv lef band spine channel

set text [read [open $lef]]
if {![regexp {MACRO\s+meter_bank\M.*?\mSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> bank_width bank_height]} {
    error "no size for meter_bank in $lef"
}

# Two banks and the spine across, two banks, their channel and the band down.
# Round up to whole sites (0.054 um) and rows (0.27 um).
set width [expr {2 * $bank_width + $spine}]
set height [expr {2 * $bank_height + $channel + $band}]
set width [expr {ceil($width / 0.054 - 1e-6) * 0.054}]
set height [expr {ceil($height / 0.27 - 1e-6) * 0.27}]
puts [format "0 0 %.3f %.3f" $width $height]
