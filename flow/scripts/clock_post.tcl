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

# Each memory's held-back clock inputs go onto the register tree beside the
# nearest ungated leaf. A gated pin's clock gate takes its clock from a net
# above that leaf's driver (1: the net that feeds the leaf buffer, 2: the net
# one buffer higher), by the first pattern of CLOCK_GATE_LEVELS ({pattern
# level ...}) that its name matches, else 1. The gate then stands in the tree
# where a buffer stands and its delay comes out of the tree above it, since
# the memory pins were already the latest sinks. Pins without a gate get a
# buffer of the leaf size on the net above the leaf, so that they sit as deep
# as the registers; hung straight on a leaf, their 25 fF each made that leaf
# late.
proc gate_level {name} {
  if {[info exists ::env(CLOCK_GATE_LEVELS)]} {
    foreach {pattern level} $::env(CLOCK_GATE_LEVELS) {
      if {[string match $pattern $name]} {
        return $level
      }
    }
  }
  return 1
}

set memory_inputs {}
set reconnected 0
foreach entry $::macro_clock_pins {
  lassign $entry inst mterm old_net memory
  dict lappend memory_inputs $memory [list $inst [$mterm getName]]
}

proc net_above_leaf {net} {
  set driver [[$net getFirstOutput] getInst]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

dict for {memory inputs} $memory_inputs {
  set box [$memory getBBox]
  set mx [$box xMin]
  set my [expr {([$box yMin] + [$box yMax]) / 2}]
  set gates {}
  set pins {}
  foreach input $inputs {
    lassign $input inst pin
    if {$inst eq $memory} {
      lappend pins $pin
    } else {
      lappend gates $inst
      lassign [$inst getLocation] mx my
    }
  }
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
  set parent [net_above_leaf $best]

  # Gated pins: each gate's clock input on the tree
  foreach gate $gates {
    set above $parent
    for {set level 1} {$level < [gate_level [$gate getName]]} {incr level} {
      if {[llength [$above getBTerms]] > 0 || [$above getFirstOutput] eq "NULL"} {
        break
      }
      set above [net_above_leaf $above]
    }
    [$gate findITerm CLK] connect $above
    incr reconnected
    puts "clock tree: [$gate getName] below [$above getName], level $level"
  }

  # Ungated pins: one buffer for the memory's pins
  if {[llength $pins] > 0} {
    set loads {}
    foreach pin $pins {
      [$memory findITerm $pin] connect $parent
      lappend loads [get_pins [$memory getName]/$pin]
      incr reconnected
    }
    set name [string map {. _ \\ {} [ {} ] {}} [$memory getName]]
    set pin_box [[$memory findITerm [lindex $pins 0]] getBBox]
    insert_buffer -buffer_cell [[$leaf_driver getMaster] getName] -load_pins $loads \
      -location [list [ord::dbu_to_microns [$pin_box xCenter]] [ord::dbu_to_microns [$pin_box yCenter]]] \
      -buffer_name ${name}_clock -net_name ${name}_clock
    puts "clock tree: [$memory getName] below [$parent getName]"
  }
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
# Every macro clock pin must hang on the register tree below the net that its
# clock input came off, through buffers and, for the masters in GATED_MACROS,
# exactly one clock gate with its test enable on scan_en. A build that lost
# this hookup left the register files outside the 100 ps arrival window, or
# their gates driving nothing.
set gated_masters [expr {[info exists ::env(GATED_MACROS)] ? $::env(GATED_MACROS) : ""}]
set roots [lsort -unique [lmap entry $::macro_clock_pins {lindex $entry 2}]]
set faults [macro_clock_faults [macro_clock_pins $block] \
  [tree_nets [register_clock_nets $block] $roots] $roots $gated_masters]
set found [llength [macro_clock_pins $block]]
set held [llength $::macro_clock_pins]
if {$held != $reconnected || $found != $held} {
  lappend faults "$held macro clock inputs held back, $reconnected reconnected, $found macro clock pins in the design"
}
if {[llength $faults] > 0} {
  error "clock tree: [join $faults {; }]"
}
puts "clock tree: $reconnected macro clock inputs on the register tree"
