# Register file placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

set channel 10.0

# Pairs repeat every 28.944 um, a multiple of the M3, M4 and M5 pitches and
# of the site width, so every pin edge meets the tracks as the first pair's
# does. At other offsets the router left spacing faults at the pins.
set pair_pitch 28.944

# place_macro puts macros on the 48 nm M4 track grid, rounding up, so the
# north row is rounded down here to stay inside the core.
set track 0.048

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $inst]
  }
}
set macros [lsort -dictionary -index 0 $macros]
if {[llength $macros] != 8} {
  error "expected 8 register files, found [llength $macros]"
}

set master [[lindex $macros 0 1] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

# Face-to-face pairs, west macro mirrored
set slot 0
foreach entry $macros {
  set name [lindex $entry 0]
  set row [expr {$slot / 4}]
  set pair [expr {($slot % 4) / 2}]
  set side [expr {$slot % 2}]

  set x [expr {$core_left + $pair * $pair_pitch}]
  if {$side == 1} {
    set x [expr {$x + $width + $channel}]
    set orientation R0
  } else {
    set orientation MY
  }
  if {$row == 0} {
    set y [expr {floor(($core_top - $height) / $track) * $track}]
  } else {
    set y $core_bottom
  }

  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  incr slot
}

# Gap between two backs
set dbu [$block getDbUnitsPerMicron]
foreach row {0 1} {
  set x [expr {$core_left + 2 * $width + $channel}]
  set gap [expr {$pair_pitch - 2 * $width - $channel}]
  if {$row == 0} {
    set y0 [expr {floor(($core_top - $height) / $track) * $track}]
    set y1 $core_top
  } else {
    set y0 $core_bottom
    set y1 [expr {$core_bottom + $height}]
  }
  odb::dbBlockage_create $block \
    [expr {round($x * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round(($x + $gap) * $dbu)}] [expr {round($y1 * $dbu)}]
}
