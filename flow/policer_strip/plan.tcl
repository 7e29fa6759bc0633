# The strip's plan in um, shared by its pin, floorplan and region scripts
#
# strip_plan returns a dict: die width and height, the banks' and the
# profile memories' boxes by number (x y width height, lane or bank 0 at the
# north), the middle channel's centre line between banks 1 and 2, and the
# x range of the rows between the memory column and the banks. Every figure
# follows from the die, the two macros' sizes and the layout settings, so
# the pins, the macros and the regions agree.

proc strip_plan {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set die [$block getDieArea]
  set die_width [ord::dbu_to_microns [$die dx]]
  set die_height [ord::dbu_to_microns [$die dy]]
  set bank [$db findMaster meter_bank]
  set memory [$db findMaster fakeram_256x128]
  if {$bank eq "NULL" || $memory eq "NULL"} {
    error "strip plan: meter_bank or fakeram_256x128 is not loaded"
  }
  set bank_width [ord::dbu_to_microns [$bank getWidth]]
  set bank_height [ord::dbu_to_microns [$bank getHeight]]
  set memory_width [ord::dbu_to_microns [$memory getWidth]]
  set memory_height [ord::dbu_to_microns [$memory getHeight]]
  set channel $::env(POLICER_STRIP_CHANNEL_HEIGHT)
  set south $::env(POLICER_STRIP_SOUTH_BAND)
  set halo $::env(MACRO_ROWS_HALO_X)

  # Banks in one column on the east edge, bank 0 at the north
  set bank_x [expr {$die_width - $bank_width}]
  set banks {}
  set memories {}
  foreach number {0 1 2 3} {
    set y [expr {$south + (3 - $number) * ($bank_height + $channel)}]
    dict set banks $number [list $bank_x $y $bank_width $bank_height]
    # Each lane's profile memory stands on the west edge, centred on the bank
    # of the same number
    set memory_y [expr {$y + ($bank_height - $memory_height) / 2}]
    dict set memories $number [list 0.0 $memory_y $memory_width $memory_height]
  }
  set middle [expr {$south + 2 * $bank_height + 1.5 * $channel}]
  return [dict create die_width $die_width die_height $die_height \
    banks $banks memories $memories middle $middle channel $channel \
    rows_west [expr {$memory_width + $halo}] rows_east [expr {$bank_x - $halo}]]
}
