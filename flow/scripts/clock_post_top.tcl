# Bank branch, memory clocks, offset and timing repair after the clock tree of the top

set block [ord::get_db_block]

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc spread {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  return [format "%.1f to %.1f ps" [lindex $arrivals 0] [lindex $arrivals end]]
}

proc delay_stage {loads name x y} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads \
    -location [list $x $y] -buffer_name $name -net_name $name
}

# clock port
# The root buffers stand 3 um inside the die from the clock pin, and the
# bank branch's root 3 um beside them along the pin's edge: west of them on
# the north edge (compact top), south of them on the west edge (strip).
set clock_net [lindex $::bank_clock_pins 0 2]
set port_box [[lindex [$clock_net getBTerms] 0] getBBox]
set die [$block getDieArea]
if {[$port_box yMax] >= [$die yMax]} {
  set port_x [ord::dbu_to_microns [$port_box xCenter]]
  set port_y [expr {[ord::dbu_to_microns [$port_box yMin]] - 3.0}]
  set beside_x [expr {$port_x - 3.0}]
  set beside_y $port_y
} elseif {[$port_box xMin] <= [$die xMin]} {
  set port_x [expr {[ord::dbu_to_microns [$port_box xMax]] + 3.0}]
  set port_y [ord::dbu_to_microns [$port_box yCenter]]
  set beside_x $port_x
  set beside_y [expr {$port_y - 3.0}]
} else {
  error "clock tree: the clock pin is on neither the north nor the west edge"
}
# The tree builder may hang more than one root buffer on the port.
set flop_roots {}
foreach iterm [$clock_net getITerms] {
  lappend flop_roots [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# bank branch
# One buffer beside the port drives the four bank pins, and the tree builder
# buffers that net alone. Its trunk runs down the spine with the bank pins.
set bank_net [odb::dbNet_create $block bank_clock]
$bank_net setSigType CLOCK
set bank_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] bank_clock_root]
$bank_root setLocation [ord::microns_to_dbu $beside_x] [ord::microns_to_dbu $beside_y]
$bank_root setPlacementStatus PLACED
[$bank_root findITerm A] connect $clock_net
[$bank_root findITerm Y] connect $bank_net
set bank_pins {}
set reconnected 0
foreach entry $::bank_clock_pins {
  lassign $entry inst mterm old_net
  [$inst findITerm [$mterm getName]] connect $bank_net
  lappend bank_pins [get_pins [$inst getName]/[$mterm getName]]
  incr reconnected
}
clock_tree_synthesis -clk_nets bank_clock -no_insertion_delay -max_skew 10

# top flops
set flop_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set clocks [get_property $pin clocks]
  if {![string match ICG* $master] && $master ne "meter_bank" && $clocks ne ""
      && [get_name [lindex $clocks 0]] eq "core_clk"} {
    lappend flop_pins $pin
  }
}

# memories
# Each memory gets a buffer of the leaf size above the nearest ungated leaf.
# Its 25 fF pin makes that buffer slow, so the buffer takes its input from
# the level of the tree, one to three above the leaf, that brings the memory
# nearest the flops' mean arrival.
# The port net above a leaf, or NULL behind a clock gate
proc clock_root {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return "NULL"
    }
    set net "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set net [$input getNet]
      }
    }
  }
  return $net
}

# Ungated leaves by the port net above them. The spare flops near the
# management block hang on mgmt_clk, so a memory takes only its own clock's
# leaves.
set leaves {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set root [clock_root $net]
  if {$root eq "NULL" || ([dict exists $leaves $root] && [dict exists [dict get $leaves $root] $net])} {
    continue
  }
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  dict set leaves $root $net [list $x $y]
}

proc upper_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
    return "NULL"
  }
  foreach input [[$driver getInst] getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      return [$input getNet]
    }
  }
  return "NULL"
}

estimate_parasitics -placement
set flop_arrival [mean_arrival $flop_pins]
foreach entry $::macro_clock_pins {
  lassign $entry inst mterm old_net
  set iterm [$inst findITerm [$mterm getName]]
  set box [$iterm getBBox]
  set root [clock_root $old_net]
  if {$root eq "NULL" || ![dict exists $leaves $root]} {
    error "clock tree: no ungated leaf on the clock of [$inst getName]/[$mterm getName]"
  }
  set best "NULL"
  set best_distance 0
  dict for {net place} [dict get $leaves $root] {
    lassign $place x y
    set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_master [[[$best getFirstOutput] getInst] getMaster]
  set levels {}
  set net $best
  for {set level 0} {$level < 3} {incr level} {
    set net [upper_net $net]
    if {$net eq "NULL"} {
      break
    }
    lappend levels $net
  }

  $iterm connect [lindex $levels 0]
  incr reconnected
  set name [string map {. _} [$inst getName]]_clock
  set buffer [insert_buffer -buffer_cell [$leaf_master getName] \
    -load_pins [list [get_pins [$inst getName]/[$mterm getName]]] \
    -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
    -buffer_name $name -net_name $name]
  set input [[$block findInst [get_name $buffer]] findITerm A]
  set pin [get_pins [$inst getName]/[$mterm getName]]
  set chosen ""
  set chosen_gap 0
  foreach net $levels {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set gap [expr {abs([get_property $pin arrival_max_rise] - $flop_arrival)}]
    if {$chosen eq "" || $gap < $chosen_gap} {
      set chosen $net
      set chosen_gap $gap
    }
  }
  $input disconnect
  $input connect $chosen
  puts [format "clock tree: %s below %s, %.1f ps from the flops' mean" [$inst getName] [$chosen getName] $chosen_gap]
}

# offset
# Inside a routed bank the registers see the clock some 150 to 175 ps after
# its pin at SS and the register files about 230 ps, so the top's flops and
# memories aim at POLICER_BANK_CLOCK_OFFSET behind the bank pins, the bank
# registers' median, and the window is the bank's own. The
# branch that is early gets buffers at its root until the offset is met to
# within half a stage.
set offset $::env(POLICER_BANK_CLOCK_OFFSET)
set stage 0
set side ""
while {1} {
  estimate_parasitics -placement
  set top_arrival [mean_arrival $flop_pins]
  set bank_arrival [mean_arrival $bank_pins]
  set lag [expr {$bank_arrival + $offset - $top_arrival}]
  puts [format "clock tree: top flops at %.1f ps, bank pins at %.1f ps, %.1f ps short of the offset" \
    $top_arrival $bank_arrival $lag]
  if {$side eq ""} {
    set side [expr {$lag > 0 ? "top" : "bank"}]
  }
  if {($side eq "top" && $lag < 17.0) || ($side eq "bank" && $lag > -17.0) || $stage >= 8} {
    break
  }
  incr stage
  if {$side eq "top"} {
    set buffer [delay_stage $flop_roots top_clock_delay$stage $port_x $port_y]
    set flop_roots [list [get_pins [get_name $buffer]/A]]
  } else {
    delay_stage [list [get_pins [$bank_root getName]/A]] bank_clock_delay$stage $beside_x $beside_y
  }
}
# On the top side the loop may stop up to half a BUFx4 stage short of the
# offset (top run 42: 8.4 ps short), and then the flat window's earliest
# end is a top flop (window 92.0 ps, from a top flop at 299.0 ps to a bank
# register file's write clock at 391.0 ps). A top flop late by less than a
# stage stays inside the bank's own window, whose latest sinks are the
# register files' write clocks some 58 ps past the offset, while a flop
# early widens the window by as much. So a top side left more than 5 ps
# short gets one last stage, in the size of the four below that brings the
# flops nearest the offset (each is tried and taken out again).
proc remove_stage {block name} {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
if {$side eq "top" && $lag > 5.0} {
  set best_cell ""
  set best_lag 0.0
  foreach cell {BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $flop_roots \
      -location [list $port_x $port_y] -buffer_name top_clock_fine -net_name top_clock_fine]
    estimate_parasitics -placement
    set trial [expr {[mean_arrival $bank_pins] + $offset - [mean_arrival $flop_pins]}]
    puts [format "clock tree: last stage %s leaves the top flops %.1f ps short of the offset" $cell $trial]
    if {$best_cell eq "" || abs($trial) < abs($best_lag)} {
      set best_cell $cell
      set best_lag $trial
    }
    remove_stage $block [get_name $buffer]
  }
  insert_buffer -buffer_cell $best_cell -load_pins $flop_roots \
    -location [list $port_x $port_y] -buffer_name top_clock_fine -net_name top_clock_fine
  puts "clock tree: last stage $best_cell kept"
}
estimate_parasitics -placement
puts "clock tree: top flops [spread $flop_pins], bank pins [spread $bank_pins]"

# Port budgets against the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

# scan_en tree
# Case analysis holds scan_en at 0 in the flow's constraints, so repair sees
# no slew on its net, and the buffers that placement gave it stood where the
# legalizer had pushed them. One of them drove 42 enables from 180 um away,
# with up to 1.3 ns of slew at SS (limit 320 ps). The tree below the port
# buffer is taken out and built again by repair_design with the case lifted,
# and dont_touch keeps it from then on.
#
# With the scan_out gates, the tree hangs below scan_en_tree, which stays
# with the pin's buffer, and every buffer below it is built again.
proc scan_enable_tree {block} {
  set root [$block findInst scan_en_tree]
  if {$root ne "NULL"} {
    set nets [list [[$root findITerm Y] getNet]]
    set first 1
  } else {
    set nets [list [[$block findBTerm scan_en] getNet]]
    set first 0
  }
  set buffers {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers [list $inst [expr {$index + $first}]]
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $nets $buffers]
}

lassign [scan_enable_tree $block] tree_nets tree_buffers
foreach entry $tree_buffers {
  lassign $entry inst level
  if {$level == 0} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$load findITerm $pin] connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]

lassign [scan_enable_tree $block] tree_nets tree_buffers
foreach net $tree_nets {
  $net setDoNotTouch 1
}
foreach entry $tree_buffers {
  [lindex $entry 0] setDoNotTouch 1
}
puts "scan_en tree: [llength $tree_buffers] buffers"

detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "clock tree after repair: top flops [spread $flop_pins], bank pins [spread $bank_pins]"

# Macro clock check
# Every memory clock pin must hang on the register tree, and every bank clock
# pin on the bank branch, below the net that it came off and through buffers
# alone. A build that lost this hookup broke the 100 ps arrival window.
set held [concat $::macro_clock_pins $::bank_clock_pins]
set roots [lsort -unique [lmap entry $held {lindex $entry 2}]]
set memories {}
set banks {}
foreach pin [macro_clock_pins $block] {
  if {[[[lindex $pin 0] getMaster] getName] eq "meter_bank"} {
    lappend banks $pin
  } else {
    lappend memories $pin
  }
}
set faults [concat \
  [macro_clock_faults $memories [tree_nets [register_clock_nets $block] $roots] $roots] \
  [macro_clock_faults $banks [tree_nets [list $bank_net] $roots] $roots]]
set found [expr {[llength $memories] + [llength $banks]}]
if {[llength $held] != $reconnected || $found != [llength $held]} {
  lappend faults "[llength $held] macro clock pins held back, $reconnected reconnected, $found in the design"
}
if {[llength $faults] > 0} {
  error "clock tree: [join $faults {; }]"
}
puts "clock tree: [llength $memories] memory clock pins on the register tree, [llength $banks] bank clock pins on the bank branch"
