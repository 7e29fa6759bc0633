# Clock tree settings of the top

set block [ord::get_db_block]

set_wire_rc -clock -layer M5

# The placement regions have done their work once the cells are placed. The
# legalizer keeps every cell that is not a member out of a region, so it
# pushed the band's clock buffers below the band, up to 90 um from their
# flops, and the gated branches came 300 ps late. The regions go before the
# tree, and the legalizer then moves cells only where new ones need room.
foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  puts "clock tree: region [$region getName] removed"
  odb::dbRegion_destroy $region
}

# The profile memories and the banks come off the clock net here. The
# memories go onto the register tree once it is built, as in the bank. The
# banks get a branch of their own that leads the top's flops by the bank's
# own insertion delay.
set ::macro_clock_pins {}
set ::bank_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set entry [list $inst [$iterm getMTerm] [$iterm getNet]]
    if {[$master getName] eq "meter_bank"} {
      lappend ::bank_clock_pins $entry
    } else {
      lappend ::macro_clock_pins $entry
    }
    $iterm disconnect
  }
}
puts "clock tree: [llength $::macro_clock_pins] memory and [llength $::bank_clock_pins] bank clock pins held back"
