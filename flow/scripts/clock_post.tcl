# Macro clocks and timing repair after the clock tree

set block [ord::get_db_block]

proc gated_net {net} {
  set seen {}
  while {$net ne "NULL" && [lsearch -exact $seen $net] < 0} {
    lappend seen $net
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    set net $input
  }
  return 0
}

# Ungated leaf nets
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [gated_net $net]} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  dict set leaves $net [list $x $y]
}

# Each macro gets a buffer of the leaf size on the net above the nearest
# leaf, so that its clock pins sit as deep in the tree as the registers.
# Hung straight on a leaf, their 25 fF each made that leaf late.
set macro_pins {}
set reconnected 0
foreach entry $::macro_clock_pins {
  lassign $entry inst mterm old_net
  dict lappend macro_pins $inst [$mterm getName]
}

dict for {inst pins} $macro_pins {
  set box [[$inst findITerm [lindex $pins 0]] getBBox]
  set mx [$box xCenter]
  set my [$box yCenter]
  set best "NULL"
  set best_distance 0
  dict for {net place} $leaves {
    lassign $place x y
    set distance [expr {abs($x - $mx) + abs($y - $my)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_driver [[$best getFirstOutput] getInst]
  set parent "NULL"
  foreach iterm [$leaf_driver getITerms] {
    if {[$iterm isInputSignal]} {
      set parent [$iterm getNet]
    }
  }

  set loads {}
  foreach pin $pins {
    [$inst findITerm $pin] connect $parent
    lappend loads [get_pins [$inst getName]/$pin]
    incr reconnected
  }
  set name [string map {. _ \\ {} [ {} ] {}} [$inst getName]]
  insert_buffer -buffer_cell [[$leaf_driver getMaster] getName] -load_pins $loads \
    -location [list [ord::dbu_to_microns $mx] [ord::dbu_to_microns $my]] \
    -buffer_name ${name}_clock -net_name ${name}_clock
  puts "clock tree: [$inst getName] below [$parent getName]"
}

# Port budgets against the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_tree -max_skew 40

repair_timing_helper
detailed_placement
check_placement -verbose

# Macro clock check
# Every macro clock pin must hang on the register tree below the net that it
# came off, through buffers alone. A build that lost this hookup left the
# register files outside the 100 ps arrival window.
set roots [lsort -unique [lmap entry $::macro_clock_pins {lindex $entry 2}]]
set faults [macro_clock_faults [macro_clock_pins $block] \
  [tree_nets [register_clock_nets $block] $roots] $roots]
set found [llength [macro_clock_pins $block]]
set held [llength $::macro_clock_pins]
if {$held != $reconnected || $found != $held} {
  lappend faults "$held macro clock pins held back, $reconnected reconnected, $found in the design"
}
if {[llength $faults] > 0} {
  error "clock tree: [join $faults {; }]"
}
puts "clock tree: $reconnected macro clock pins on the register tree"
