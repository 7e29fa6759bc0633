# After the clock tree
#
# Each held-back macro clock pin joins the tree net that drives registers
# nearest to it, among the nets that no clock gate feeds. Then the port
# budgets are read again against the built tree, and timing is repaired.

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

# Leaf nets of the register tree, with their drivers' places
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

foreach entry $::macro_clock_pins {
  lassign $entry inst mterm old_net
  set iterm [$inst findITerm [$mterm getName]]
  set pin_box [$iterm getBBox]
  set mx [$pin_box xCenter]
  set my [$pin_box yCenter]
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
  if {$best eq "NULL"} {
    set best $old_net
  }
  $iterm connect $best
  puts "clock tree: [$inst getName]/[$mterm getName] on [$best getName]"
}

# Budgets against the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
