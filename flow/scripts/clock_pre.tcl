# Clock tree settings

# The tree is routed on M4 and M5, so its wires are estimated as M5 rather
# than by the platform's mean, which is nearly three times as resistive.
set_wire_rc -clock -layer M5

# The tree builder would put the register files on a macro tree of their
# own, which arrives far from the registers. Their clock pins come off the
# clock net here and go onto the register tree once it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lappend ::macro_clock_pins [list $inst [$iterm getMTerm] [$iterm getNet]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::macro_clock_pins] macro clock pins held back"
