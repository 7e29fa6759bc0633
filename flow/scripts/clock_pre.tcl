# Clock tree settings

# The tree is routed on M4 and M5, so its wires are estimated as M5 rather
# than by the platform's mean, which is nearly three times as resistive.
set_wire_rc -clock -layer M5

# The tree builder would put the register files on a macro tree of their
# own, which arrives far from the registers. Their clock pins come off the
# clock net here and go onto the register tree once it is built. The pins are
# found from the Liberty clock pins of every block instance, and each must
# sit on a clock port's net, or a buffer below it, before it is taken off.
source [file join [file dirname [info script]] ../../scripts/macro_clocks.tcl]

set block [ord::get_db_block]
set ports [dict create]
foreach net [clock_port_nets $block] {
  dict set ports $net 1
}
set ::macro_clock_pins {}
set faults {}
foreach entry [macro_clock_pins $block] {
  lassign $entry inst mterm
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
  lappend ::macro_clock_pins [list $inst $mterm $net]
  $iterm disconnect
}
if {[llength $faults] > 0} {
  error "clock tree: macro clock pins before the tree: [join $faults {; }]"
}
puts "clock tree: [llength $::macro_clock_pins] macro clock pins held back"
