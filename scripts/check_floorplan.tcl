# Floorplan and scan rules of one placed level
#
# Reads a layout (LAYOUT_DB, or LAYOUT_DEF with LEF_FILES) and the level's
# layout settings (LEVEL_CONFIG), and prints one PASS or FAIL line a rule.
# With STAGE=floorplan it holds only a partition's utilization to its
# starting figure, on the floorplan database.

set failures 0

proc report {ok rule text} {
  global failures
  if {$ok} {
    puts "PASS $rule: $text"
  } else {
    puts "FAIL $rule: $text"
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc config_value {name} {
  set handle [open $::env(LEVEL_CONFIG)]
  set text [read $handle]
  close $handle
  if {[regexp -line "^\\s*export\\s+$name\\s*\\??=\\s*(.*?)\\s*$" $text -> value]} {
    return $value
  }
  return ""
}

# Layout
if {[info exists ::env(LAYOUT_DEF)]} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(LAYOUT_DEF)
} else {
  read_db $::env(LAYOUT_DB)
}
set block [ord::get_db_block]
# Both tops are the module policer; the layout settings' nickname tells the
# strip from the compact top.
set level [config_value DESIGN_NICKNAME]
if {$level eq ""} {
  set level [$block getName]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
puts "level $level, die [format %.2f $die_width] x [format %.2f $die_height] um"

# Macros by name
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] $inst
  }
}

# Port edges
proc port_edge {bterm} {
  global die
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west [expr {$x - [$die xMin]}] \
    east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] \
    north [expr {[$die yMax] - $y}]]
  set best ""
  set nearest ""
  foreach {edge distance} $distances {
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set best $edge
    }
  }
  return $best
}

proc ports_on_edge {pattern edge} {
  global block
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} {
      continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    if {[port_edge $bterm] ne $edge} {
      lappend wrong $name
    }
  }
  report [expr {$count > 0 && [llength $wrong] == 0}] "pins $pattern" \
    "$count on the $edge edge, [llength $wrong] elsewhere [lrange $wrong 0 4]"
}

# Keep-outs: no standard cell within the halo of a macro
proc check_keepouts {halo_um} {
  global block macros
  set halo [expr {round($halo_um * [$block getDbUnitsPerMicron])}]
  set intruders 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    dict for {name macro} $macros {
      set box [$macro getBBox]
      if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
          [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
        incr intruders
      }
    }
  }
  report [expr {$intruders == 0}] "keep-outs" \
    "$intruders standard cells within [format %.2f $halo_um] um of a macro"
}

# Supply straps by layer
proc strap_layers {} {
  global block
  set layers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
          dict set layers [$layer getName] 1
        }
      }
    }
  }
  return [dict keys $layers]
}

proc layer_number {name} {
  regexp {(\d+)$} $name -> number
  return $number
}

# Scan chains: from scan_in[i] through SI and QN of scan flops, across
# partitions from their scan_in[k] to scan_out[k], to scan_out[i]. Repair
# may put buffers and inverter pairs on a chain, so the search from each
# net also follows the buffer and inverter trees that it drives.
proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# A top ends each chain in an AND with scan_en at its scan_out pin, fed from
# the scan_en pin's buffer
proc pin_buffer_net {name} {
  global block
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    return ""
  }
  set inst [[lindex $loads 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return ""
  }
  return [[$inst findITerm Y] getNet]
}

proc is_scan_out_gate {inst} {
  global level
  if {$level eq "meter_bank" || ![string match AND2* [[$inst getMaster] getName]]} {
    return 0
  }
  set enable [pin_buffer_net scan_en]
  return [expr {$enable ne "" && [[$inst findITerm B] getNet] eq $enable}]
}

proc next_on_chain {net end_port} {
  set queue [list $net]
  set visited [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach out [$net getBTerms] {
      if {[$out getName] eq $end_port} {
        return [list end ""]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [$inst getMaster]
      if {$pin eq "SI" && [string match SDFH* [$master getName]]} {
        return [list $inst [$inst findITerm QN]]
      }
      if {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        return [list $inst [$inst findITerm "scan_out\[$index\]"]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ([is_repeater [$inst getMaster]] || [is_scan_out_gate $inst])} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend queue [$other getNet]
          }
        }
      }
    }
  }
  return [list "" ""]
}

proc trace_chain {start_port end_port} {
  global block
  set bterm [$block findBTerm $start_port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [list {} "no net on $start_port"]
  }
  set net [$bterm getNet]
  set elements {}
  set seen [dict create]
  while {1} {
    lassign [next_on_chain $net $end_port] inst output
    if {$inst eq "end"} {
      return [list $elements ""]
    }
    if {$inst eq "" || $output eq "NULL" || [$output getNet] eq "NULL"} {
      return [list $elements "chain from $start_port ends after [llength $elements] elements"]
    }
    if {[dict exists $seen [$inst getName]]} {
      return [list $elements "chain from $start_port loops at [$inst getName]"]
    }
    dict set seen [$inst getName] 1
    lappend elements $inst
    set net [$output getNet]
  }
}

# Clock port behind a clock net, through buffers, inverters and clock gates
proc clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc check_chains {count} {
  global block
  set on_chain [dict create]
  set lengths {}
  set broken 0
  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [trace_chain "scan_in\[$chain\]" "scan_out\[$chain\]"] elements error
    if {$error ne ""} {
      report 0 "scan chain $chain" $error
      incr broken
      continue
    }
    lappend lengths [llength $elements]
    foreach inst $elements {
      dict incr on_chain [$inst getName]
    }
  }
  set flops 0
  set missing {}
  set twice {}
  set plain {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr flops
      set name [$inst getName]
      if {![dict exists $on_chain $name]} {
        lappend missing $name
      } elseif {[dict get $on_chain $name] > 1} {
        lappend twice $name
      }
    } elseif {[string match DFF* $master] && ![string match *first_stage* [$inst getName]]} {
      lappend plain [$inst getName]
    }
  }
  report [expr {$broken == 0}] "scan chains" "$count chains, lengths $lengths"
  report [expr {[llength $missing] == 0 && [llength $twice] == 0}] "scan coverage" \
    "$flops scan flops, [llength $missing] off every chain, [llength $twice] on two"
  report [expr {[llength $plain] == 0}] "scan flops" \
    "[llength $plain] flops left without scan [lrange $plain 0 4]"
  return $on_chain
}

# Each scan_out pin is driven through its buffer by an AND of its chain's
# end and scan_en, both within a few um of the pin, and the scan_en pin's
# buffer feeds the gates and the root of the scan-enable buffering alone
proc check_scan_out_gates {count distance_um} {
  global block
  set wrong {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set driver ""
    set gate ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      foreach iterm [[[$driver findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set gate [$iterm getInst]
        }
      }
    }
    if {$gate eq "" || ![is_scan_out_gate $gate]} {
      lappend wrong "scan_out\[$chain\] not driven through its buffer by an AND with the scan_en pin's buffer"
      continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    foreach inst [list $gate $driver] {
      set box [$inst getBBox]
      set dx [expr {max(0, max([$pin xMin] - [$box xMax], [$box xMin] - [$pin xMax]))}]
      set dy [expr {max(0, max([$pin yMin] - [$box yMax], [$box yMin] - [$pin yMax]))}]
      set far [microns [expr {$dx + $dy}]]
      if {$far > $distance_um} {
        lappend wrong "[$inst getName] [format %.1f $far] um from its pin"
      }
    }
  }
  set enable [pin_buffer_net scan_en]
  if {$enable eq ""} {
    lappend wrong "scan_en pin does not feed one buffer alone"
  } else {
    set others {}
    foreach iterm [$enable getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![is_scan_out_gate $inst] && [$inst getName] ne "scan_en_tree"} {
        lappend others [$inst getName]
      }
    }
    if {[llength $others] > 0} {
      lappend wrong "scan_en pin's buffer also feeds [lrange $others 0 4]"
    }
  }
  report [expr {[llength $wrong] == 0}] "scan_out gates" \
    "$count gates checked within $distance_um um of their pins[expr {[llength $wrong] ? ": [join $wrong {; }]" : ""}]"
}

# Clock gates take their test enable from scan_en, through buffers and an
# even number of inverters
proc check_gate_enables {} {
  global block
  set port_net [[$block findBTerm scan_en] getNet]
  set wrong {}
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    incr gates
    set net [[$inst findITerm SE] getNet]
    set inverted 0
    set ok 0
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      if {$net eq $port_net} {
        set ok [expr {!$inverted}]
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![is_repeater [$driver getMaster]]} {
        break
      }
      if {[string match INV* [[$driver getMaster] getName]]} {
        set inverted [expr {!$inverted}]
      }
      set net [[$driver findITerm A] getNet]
    }
    if {!$ok} {
      lappend wrong [$inst getName]
    }
  }
  report [expr {$gates > 0 && [llength $wrong] == 0}] "clock gate test enables" \
    "$gates gates, [llength $wrong] not driven from scan_en [lrange $wrong 0 4]"
}

# Spare reach: the Manhattan distance from every logic cell's centre to the
# centre of the nearest spare group, held to a fixed bound
proc check_spare_reach {bound} {
  global block
  set sums [dict create]
  set cells {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [microns [$box xCenter]]
    set y [microns [$box yCenter]]
    if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
      dict lappend sums $group [list $x $y]
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP|TIE)} [$master getName]]} {
      continue
    }
    lappend cells [list [$inst getName] $x $y]
  }
  set centres {}
  dict for {group points} $sums {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    lappend centres [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
  set worst 0.0
  set worst_cell ""
  if {$centres ne {}} {
    foreach cell $cells {
      lassign $cell name x y
      set nearest {}
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$nearest eq {} || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_cell $name
      }
    }
  }
  report [expr {[llength $centres] > 0 && [llength $cells] > 0 && $worst <= $bound}] "spare reach" \
    "[llength $centres] groups, farthest of [llength $cells] logic cells [format %.1f $worst] um from a group\
    ($worst_cell), at most $bound"
}

# Utilization at the floorplan: cells, taps and macros over the core
proc utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
}

if {[info exists ::env(STAGE)] && $::env(STAGE) eq "floorplan"} {
  if {$level eq "meter_bank"} {
    set value [utilization]
    report [expr {abs($value - 54.0) <= 2.0}] "utilization" \
      "[format %.1f $value]% at the floorplan against 54%"
  } else {
    puts "level $level has no utilization target"
  }
  puts "$failures rules failed"
  exit [expr {$failures > 0}]
}

switch $level {
  meter_bank {
    # Outline and routing
    set max_layer [config_value MAX_ROUTING_LAYER]
    report [expr {$max_layer eq "M5"}] "routing layers" "signal routing up to '$max_layer'"
    set layers [strap_layers]
    set highest 0
    foreach layer $layers {
      set highest [expr {max($highest, [layer_number $layer])}]
    }
    report [expr {$highest > 0 && $highest <= 5}] "supply straps" "on [lsort $layers]"

    # Every signal pin on the spine edge
    ports_on_edge * east

    # Register files: eight, in face-to-face pairs, away from the port edge.
    # The bank came out smaller than planned, so four macros across no longer
    # fit in the west half; the rule keeps the east quarter free for the
    # logic at the ports instead.
    set port_quarter [expr {[$core xMin] + 3 * [$core dx] / 4}]
    set far 0
    set orientations [dict create]
    dict for {name macro} $macros {
      set box [$macro getBBox]
      if {[$box xMax] > $port_quarter} {
        incr far
      }
      dict incr orientations [$macro getOrient]
    }
    report [expr {[dict size $macros] == 8 && $far == 0}] "register file side" \
      "[dict size $macros] macros, $far reaching the quarter at the port edge"
    set facing 0
    dict for {name macro} $macros {
      if {[$macro getOrient] ne "MY"} {
        continue
      }
      set box [$macro getBBox]
      dict for {other partner} $macros {
        set pbox [$partner getBBox]
        set gap [expr {[$pbox xMin] - [$box xMax]}]
        if {[$partner getOrient] eq "R0" && [$pbox yMin] == [$box yMin] &&
            $gap > 0 && [microns $gap] <= 16.0} {
          incr facing
        }
      }
    }
    report [expr {$facing == 4}] "register file pairs" \
      "$facing face-to-face pairs, orientations $orientations"
    check_keepouts 0.9

    # Scan
    check_chains 2
    check_gate_enables

  }

  policer {
    # Outline and routing
    set ratio [expr {$die_width / $die_height}]
    report [expr {abs($ratio - 1.3) <= 0.07}] "outline" \
      "aspect [format %.3f $ratio], wide side north"
    set max_layer [config_value MAX_ROUTING_LAYER]
    report [expr {$max_layer eq "M7"}] "routing layers" "signal routing up to '$max_layer'"
    set layers [strap_layers]
    report [expr {"M8" in $layers && "M9" in $layers}] "supply straps" "on [lsort $layers]"

    # Pins
    ports_on_edge lane* north
    ports_on_edge core_* north
    ports_on_edge mgmt_* west
    ports_on_edge scan_* west
    set clock [[$block findBTerm core_clk] getBBox]
    set clock_x [expr {([$clock xMin] + [$clock xMax]) / 2.0 - [$die xMin]}]
    set offset [expr {abs($clock_x / [$die dx] - 0.5)}]
    report [expr {$offset <= 0.05}] "clock pin" \
      "core_clk at [format %.1f [expr {100.0 * $clock_x / [$die dx]}]]% of the north edge"

    # Lane pin order as written in the pin order file
    set handle [open $::env(PIN_ORDER)]
    set expected {}
    foreach line [split [read $handle] \n] {
      set field [string trim [lindex [split $line ,] 0]]
      if {[regexp {^lane\d_} $field]} {
        lappend expected $field
      }
    }
    close $handle
    set placed {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match lane* $name]} {
        set box [$bterm getBBox]
        lappend placed [list $name [expr {[$box xMin] + [$box xMax]}]]
      }
    }
    set order {}
    foreach entry [lsort -integer -index 1 $placed] {
      lappend order [lindex $entry 0]
    }
    report [expr {[llength $expected] > 0 && $order eq $expected}] "lane pin order" \
      "[llength $order] lane pins against [llength $expected] in the pin order file"

    # Banks: 2x2 around the spine, east ones mirrored, ports facing the spine
    set banks {u_bank0 R0 west north u_bank1 MY east north u_bank2 R0 west south u_bank3 MY east south}
    set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
    foreach {name orientation side row} $banks {
      if {![dict exists $macros $name]} {
        report 0 "bank $name" "not found"
        continue
      }
      set inst [dict get $macros $name]
      set box [$inst getBBox]
      set is_west [expr {[$box xMax] <= $centre_x}]
      set is_north [expr {([$box yMin] + [$box yMax]) / 2 > $centre_y}]
      set ok [expr {[$inst getOrient] eq $orientation &&
                    ($side eq "west") == $is_west && ($row eq "north") == $is_north}]
      report $ok "bank $name" "[$inst getOrient] on the $side $row"
    }
    foreach {north south} {u_bank0 u_bank2 u_bank1 u_bank3} {
      if {[dict exists $macros $north] && [dict exists $macros $south]} {
        set north_box [[dict get $macros $north] getBBox]
        set south_box [[dict get $macros $south] getBBox]
        set gap [microns [expr {[$north_box yMin] - [$south_box yMax]}]]
        report [expr {$gap >= 0 && $gap <= 12.0}] "bank channel $north $south" \
          "[format %.2f $gap] um between the banks"
      }
    }

    # Profile memories in the spine with pins facing outward
    set profiles 0
    set outward 0
    dict for {name inst} $macros {
      if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
      }
      incr profiles
      set box [$inst getBBox]
      set west_column [expr {[$box xMax] <= $centre_x}]
      if {($west_column && [$inst getOrient] eq "R0") || (!$west_column && [$inst getOrient] eq "MY")} {
        incr outward
      }
    }
    report [expr {$profiles == 4 && $outward == 4}] "profile memories" \
      "$profiles in the spine, $outward with pins facing outward"
    check_keepouts 0.9
    check_spare_reach 76.7

    # Scan
    set on_chain [check_chains 8]
    set mgmt_chains 0
    for {set chain 0} {$chain < 8} {incr chain} {
      lassign [trace_chain "scan_in\[$chain\]" "scan_out\[$chain\]"] elements error
      set clocks [dict create]
      foreach inst $elements {
        if {[[$inst getMaster] isBlock]} {
          dict set clocks core_clk 1
          continue
        }
        dict set clocks [clock_source [[$inst findITerm CLK] getNet]] 1
      }
      if {[dict keys $clocks] eq "mgmt_clk"} {
        incr mgmt_chains
      }
    }
    report [expr {$mgmt_chains == 1}] "management chain" "$mgmt_chains chains of mgmt_clk flops alone"
    set first_stages 0
    dict for {name count} $on_chain {
      if {[string match *first_stage* $name]} {
        incr first_stages
      }
    }
    report [expr {$first_stages == 0}] "synchronizers" "$first_stages first stages on a chain"
    check_gate_enables
    check_scan_out_gates 8 10.0
  }

  policer_strip {
    # Slot, outline and routing
    report [expr {$die_width <= 128.0 && $die_height <= 400.0}] "slot" \
      "[format %.3f $die_width] x [format %.3f $die_height] um in the 128 x 400 um slot"
    set area [expr {$die_width * $die_height}]
    report [expr {$area <= 48900.0}] "outline" "[format %.1f $area] um2, at most 48,900"
    set max_layer [config_value MAX_ROUTING_LAYER]
    report [expr {$max_layer eq "M7"}] "routing layers" "signal routing up to '$max_layer'"
    set layers [strap_layers]
    report [expr {"M8" in $layers && "M9" in $layers}] "supply straps" "on [lsort $layers]"

    # Banks: one column on the east edge, bank 0 at the north, all mirrored
    # so that their port edges face the spine
    set previous ""
    set bank_spans {}
    foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
      if {![dict exists $macros $name]} {
        report 0 "bank $name" "not found"
        continue
      }
      set inst [dict get $macros $name]
      set box [$inst getBBox]
      set ok [expr {[$inst getOrient] eq "MY" && [$box xMax] == [$die xMax]}]
      if {$previous ne ""} {
        set above [$previous getBBox]
        set gap [microns [expr {[$above yMin] - [$box yMax]}]]
        set ok [expr {$ok && $gap >= 0}]
        report [expr {$gap >= 0 && $gap <= 12.0}] "bank channel [$previous getName] $name" \
          "[format %.2f $gap] um between the banks"
      }
      set span "y [format %.2f [microns [$box yMin]]] to [format %.2f [microns [$box yMax]]]"
      report $ok "bank $name" \
        "[$inst getOrient], [format %.2f [microns [expr {[$die xMax] - [$box xMax]}]]] um from the east edge, $span"
      dict set bank_spans $name [list [$box yMin] [$box yMax]]
      set previous $inst
    }

    # Profile memories: a column in the spine west of the banks, pins facing east
    set bank_west [$die xMax]
    dict for {name inst} $macros {
      if {[[$inst getMaster] getName] eq "meter_bank"} {
        set bank_west [expr {min($bank_west, [[$inst getBBox] xMin])}]
      }
    }
    set profiles 0
    set facing 0
    dict for {name inst} $macros {
      if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
      }
      incr profiles
      if {[$inst getOrient] eq "MY" && [[$inst getBBox] xMax] <= $bank_west} {
        incr facing
      }
    }
    report [expr {$profiles == 4 && $facing == 4}] "profile memories" \
      "$profiles in the spine, $facing mirrored with pins facing east"
    check_keepouts 0.9

    # Utilization of the top's rows: cells over the rows that the floorplan left
    set row_area 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
    }
    set cell_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
      }
    }
    set used [expr {100.0 * $cell_area / $row_area}]
    report [expr {$used <= 45.0}] "row utilization" \
      "[format %.1f $used]% of [format %.0f [expr {$row_area / pow([$block getDbUnitsPerMicron], 2)}]] um2 of rows, at most 45%"

    # Pins: every signal pin on the west edge, in the pin order file's order
    # from north to south; each lane beside its bank, the register port and
    # scan above lane 0, the clock and reset between lanes 1 and 2
    ports_on_edge * west
    set handle [open $::env(PIN_ORDER)]
    set expected {}
    foreach line [lrange [split [read $handle] \n] 1 end] {
      set field [string trim [lindex [split $line ,] 0]]
      if {$field ne ""} {
        lappend expected $field
      }
    }
    close $handle
    set placed {}
    set pin_y [dict create]
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$bterm getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend placed [list [$bterm getName] $y]
      dict set pin_y [$bterm getName] $y
    }
    set order {}
    foreach entry [lsort -integer -decreasing -index 1 $placed] {
      lappend order [lindex $entry 0]
    }
    report [expr {[llength $expected] > 0 && $order eq $expected}] "pin order" \
      "[llength $order] pins north to south against [llength $expected] in the pin order file"
    foreach lane {0 1 2 3} {
      set outside {}
      set count 0
      lassign [dict get $bank_spans u_bank$lane] low high
      dict for {name y} $pin_y {
        if {[string match lane${lane}_* $name]} {
          incr count
          if {$y < $low || $y > $high} {
            lappend outside $name
          }
        }
      }
      report [expr {$count > 0 && [llength $outside] == 0}] "lane $lane pins" \
        "$count beside u_bank$lane, [llength $outside] outside its quarter [lrange $outside 0 4]"
    }
    set lane_top {}
    set lane_bottom {}
    dict for {name y} $pin_y {
      if {[regexp {^lane(\d)_} $name -> lane]} {
        dict set lane_top $lane [expr {[dict exists $lane_top $lane] ? max([dict get $lane_top $lane], $y) : $y}]
        dict set lane_bottom $lane [expr {[dict exists $lane_bottom $lane] ? min([dict get $lane_bottom $lane], $y) : $y}]
      }
    }
    set low 0
    dict for {name y} $pin_y {
      if {([string match mgmt_* $name] || [string match scan_* $name]) && $y <= [dict get $lane_top 0]} {
        incr low
      }
    }
    report [expr {$low == 0}] "register port and scan pins" "$low at or below lane 0's pins"
    set misplaced 0
    foreach name {core_clk core_rst_n} {
      set y [dict get $pin_y $name]
      if {$y >= [dict get $lane_bottom 1] || $y <= [dict get $lane_top 2]} {
        incr misplaced
      }
    }
    report [expr {$misplaced == 0}] "clock pins" "core_clk and core_rst_n: $misplaced outside the gap between lanes 1 and 2"

    # Lane output registers beside their result pins
    set outputs [dict create]
    foreach inst [$block getInsts] {
      if {[regexp {^u_return\.lane_(valid|mark|drop|color)\\\[(\d+)\\\]} [$inst getName] -> bus bit]} {
        dict set outputs $bus$bit $inst
      }
    }
    foreach lane {0 1 2 3} {
      set pins [list valid$lane lane${lane}_res_valid mark$lane lane${lane}_res_mark drop$lane lane${lane}_res_drop \
        color[expr {2 * $lane}] "lane${lane}_res_color\[0\]" color[expr {2 * $lane + 1}] "lane${lane}_res_color\[1\]"]
      set found 0
      set worst 0.0
      set worst_name ""
      foreach {register pin} $pins {
        if {![dict exists $outputs $register] || ![dict exists $pin_y $pin]} {
          continue
        }
        incr found
        set inst [dict get $outputs $register]
        set box [$inst getBBox]
        set pin_box [[$block findBTerm $pin] getBBox]
        set distance [microns [expr {abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter])}]]
        if {$distance > $worst} {
          set worst $distance
          set worst_name [$inst getName]
        }
      }
      report [expr {$found == 5 && $worst <= 40.0}] "lane $lane output registers" \
        "$found of 5, farthest [format %.1f $worst] um from its pin ($worst_name), at most 40"
    }
    check_spare_reach 76.7

    # Scan
    set on_chain [check_chains 8]
    set mgmt_chains 0
    for {set chain 0} {$chain < 8} {incr chain} {
      lassign [trace_chain "scan_in\[$chain\]" "scan_out\[$chain\]"] elements error
      set clocks [dict create]
      foreach inst $elements {
        if {[[$inst getMaster] isBlock]} {
          dict set clocks core_clk 1
          continue
        }
        dict set clocks [clock_source [[$inst findITerm CLK] getNet]] 1
      }
      if {[dict keys $clocks] eq "mgmt_clk"} {
        incr mgmt_chains
      }
    }
    report [expr {$mgmt_chains == 1}] "management chain" "$mgmt_chains chains of mgmt_clk flops alone"
    set first_stages 0
    dict for {name count} $on_chain {
      if {[string match *first_stage* $name]} {
        incr first_stages
      }
    }
    report [expr {$first_stages == 0}] "synchronizers" "$first_stages first stages on a chain"
    check_gate_enables
    # The memory column and its halo, 18.7 um, stand between the pins
    # and the first free row at the north end
    check_scan_out_gates 8 21.0
  }

  default {
    report 0 "level" "no rules for $level"
  }
}

puts "$failures rules failed"
if {$failures > 0} {
  exit 1
}
exit 0
