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
# own insertion delay. The pins are the Liberty clock pins of every block
# instance, and each must sit on a clock port's net, or a buffer below it.
source [file join [file dirname [info script]] ../../scripts/macro_clocks.tcl]

set ports [dict create]
foreach net [clock_port_nets $block] {
  dict set ports $net 1
}
set ::macro_clock_pins {}
set ::bank_clock_pins {}
set faults {}
foreach pin [macro_clock_pins $block] {
  lassign $pin inst mterm
  set iterm [$inst findITerm [$mterm getName]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    lappend faults "[$inst getName]/[$mterm getName] is open"
    continue
  }
  set fault [clock_tree_fault $net $ports {}]
  if {$fault ne ""} {
    lappend faults "[$inst getName]/[$mterm getName] on [$net getName] is off the clock: $fault"
    continue
  }
  set entry [list $inst $mterm $net]
  if {[[$inst getMaster] getName] eq "meter_bank"} {
    lappend ::bank_clock_pins $entry
  } else {
    lappend ::macro_clock_pins $entry
  }
  $iterm disconnect
}
if {[llength $faults] > 0} {
  error "clock tree: macro clock pins before the tree: [join $faults {; }]"
}
puts "clock tree: [llength $::macro_clock_pins] memory and [llength $::bank_clock_pins] bank clock pins held back"
