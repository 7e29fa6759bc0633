# Clock tree settings

# The tree is routed on M4 and M5, so its wires are estimated as M5 rather
# than by the platform's mean, which is nearly three times as resistive.
set_wire_rc -clock -layer M5

# The tree builder would put the register files on a macro tree of their
# own, which arrives far from the registers. Each register-file clock pin
# comes through a clock gate of its own, and the gate's clock input comes
# off the clock net here and goes onto the register tree once it is built
# (clock_post.tcl). The pins are found from the Liberty clock pins of every
# block instance; each must reach a clock port's net through exactly one
# clock gate of the masters in GATED_MACROS (none for other masters), with
# its test enable on scan_en, and buffers, before it is taken off.
source [file join [file dirname [info script]] ../../scripts/macro_clocks.tcl]

set block [ord::get_db_block]
set gated_masters [expr {[info exists ::env(GATED_MACROS)] ? $::env(GATED_MACROS) : ""}]
set ports [dict create]
foreach net [clock_port_nets $block] {
  dict set ports $net 1
}
# Entries {instance mterm net memory}: the iterm held back, the net that it
# came off, and the memory whose pin it feeds
set ::macro_clock_pins {}
set faults {}
set gated 0
foreach entry [macro_clock_pins $block] {
  lassign $entry inst mterm
  set iterm [$inst findITerm [$mterm getName]]
  set net [$iterm getNet]
  set name "[$inst getName]/[$mterm getName]"
  if {$net eq "NULL"} {
    lappend faults "$name is open"
    continue
  }
  set gates [expr {[lsearch -exact $gated_masters [[$inst getMaster] getName]] >= 0}]
  set fault [clock_tree_fault $net $ports {} $gates]
  if {$fault ne ""} {
    lappend faults "$name on [$net getName] is off the clock: $fault"
    continue
  }
  if {$gates} {
    # The gate drives this pin alone, and its clock input is held back
    set gate [clock_gate_driver $net]
    if {$gate eq "" || [llength [$net getITerms]] != 2} {
      lappend faults "$name: its clock gate must drive it alone"
      continue
    }
    set gate_clock [$gate findITerm CLK]
    unset_clock_latency [get_pins -quiet [$gate getName]/CLK]
    lappend ::macro_clock_pins [list $gate [$gate_clock getMTerm] [$gate_clock getNet] $inst]
    $gate_clock disconnect
    incr gated
    puts "clock tree: $name behind [$gate getName]"
  } else {
    lappend ::macro_clock_pins [list $inst $mterm $net $inst]
    $iterm disconnect
  }
}
if {[llength $faults] > 0} {
  error "clock tree: macro clock pins before the tree: [join $faults {; }]"
}
puts "clock tree: [llength $::macro_clock_pins] macro clock inputs held back, $gated of them clock gates of gated pins"
