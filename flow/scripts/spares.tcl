# Spare cells for metal-only changes
#
# SPARE_GROUPS lists each clock with its number of groups, the main clock
# first, for example "core_clk 23 mgmt_clk 1". The main clock's groups are
# spread over every placed logic cell by area, or by height with
# SPARE_SPREAD=height; another clock's groups sit among its own flops. Every
# input is tied low and every output is left open. The flops are clocked
# from their clock port and take scan_en, so the tree builder balances them
# and the stitching puts them on a chain.

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

set spare_group {
  flop SDFHx1 2
  inv INVx1 4
  nand NAND2x1 2
  nor NOR2x1 2
  xor XOR2x1 1
  aoi AOI22x1 1
  oai OAI22x1 1
  andor AO22x1 1
  buf BUFx2 2
  tiehi TIEHIx1 1
  tielo TIELOx1 1
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "spares: port $name has no net"
  }
  return [$bterm getNet]
}

# The clock port that a flop hangs on, through buffers and clock gates
proc flop_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set next "NULL"
    foreach input [[$driver getInst] getITerms] {
      if {[[$input getMTerm] getName] in {CLK A} && [$input getNet] ne "NULL"} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

proc logic_cell {master} {
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  set name [$master getName]
  foreach pattern {TAPCELL* FILLER* DECAP* TIE*} {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# Cells by clock: flops by their clock port, the rest with the main clock
set clocks {}
foreach {clock count} $::env(SPARE_GROUPS) {
  lappend clocks $clock
}
set main_clock [lindex $clocks 0]
set cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![logic_cell $master]} {
    continue
  }
  set clock $main_clock
  if {[$inst findITerm CLK] ne "NULL"} {
    set source [flop_clock $inst]
    if {$source in $clocks} {
      set clock $source
    }
  }
  lassign [$inst getLocation] x y
  dict lappend cells $clock [list $inst $x $y [expr {[$master getWidth] * [$master getHeight]}]]
}

# Anchors: the cells are cut in two across the longer side of their bounding
# box, at the point that gives each side area in proportion to the groups it
# gets, and each side again, until a share holds one group. The group sits
# at the cell nearest the share's area-weighted median point. Each region of
# logic so gets groups by its own area, whatever its shape.
proc anchors {entries count} {
  if {$count <= 0 || [llength $entries] == 0} {
    return {}
  }
  set total 0.0
  foreach entry $entries {
    set total [expr {$total + [lindex $entry 3]}]
  }
  if {$count == 1 || [llength $entries] == 1} {
    set point {}
    foreach index {1 2} {
      set sum 0.0
      foreach entry [lsort -integer -index $index $entries] {
        set sum [expr {$sum + [lindex $entry 3]}]
        if {$sum >= 0.5 * $total} {
          lappend point [lindex $entry $index]
          break
        }
      }
    }
    lassign $point median_x median_y
    set best {}
    set best_distance 0
    foreach entry $entries {
      set distance [expr {abs([lindex $entry 1] - $median_x) + abs([lindex $entry 2] - $median_y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best [list [lindex $entry 1] [lindex $entry 2]]
        set best_distance $distance
      }
    }
    return [lrepeat $count $best]
  }
  set xs [lsort -integer [lmap entry $entries {lindex $entry 1}]]
  set ys [lsort -integer [lmap entry $entries {lindex $entry 2}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $index $entries]
  set first [expr {$count / 2}]
  set target [expr {$total * $first / $count}]
  set sum 0.0
  set cut 0
  foreach entry $sorted {
    set sum [expr {$sum + [lindex $entry 3]}]
    incr cut
    if {$sum >= $target} {
      break
    }
  }
  set cut [expr {min(max($cut, 1), [llength $sorted] - 1)}]
  return [concat \
    [anchors [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [anchors [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Anchors by clock
set points [dict create]
foreach {clock count} $::env(SPARE_GROUPS) {
  if {![dict exists $cells $clock]} {
    error "spares: no placed cells on $clock"
  }
  dict set points $clock [anchors [dict get $cells $clock] $count]
}

# With SPARE_SPREAD set to height, the main clock's groups go by distance
# instead: every group of the level takes a slot at an even pitch over the
# height of the main clock's logic, and another clock's group keeps its
# place among its own flops and gives up the slot nearest it. A main clock
# group sits at the area-weighted median x of the logic in its slot's band.
# A tall, narrow level so gets a group every pitch of its height, where the
# cuts by area leave its thin ends short.
proc median_x {entries} {
  set total 0.0
  foreach entry $entries {
    set total [expr {$total + [lindex $entry 3]}]
  }
  set sum 0.0
  foreach entry [lsort -integer -index 1 $entries] {
    set sum [expr {$sum + [lindex $entry 3]}]
    if {$sum >= 0.5 * $total} {
      return [lindex $entry 1]
    }
  }
}

proc height_anchors {entries count others} {
  set ys [lsort -integer [lmap entry $entries {lindex $entry 2}]]
  set bottom [lindex $ys 0]
  set slots [expr {$count + [llength $others]}]
  set pitch [expr {double([lindex $ys end] - $bottom) / $slots}]
  set free {}
  for {set slot 0} {$slot < $slots} {incr slot} {
    lappend free [expr {round($bottom + ($slot + 0.5) * $pitch)}]
  }
  foreach point $others {
    set nearest 0
    for {set index 1} {$index < [llength $free]} {incr index} {
      if {abs([lindex $free $index] - [lindex $point 1]) < abs([lindex $free $nearest] - [lindex $point 1])} {
        set nearest $index
      }
    }
    set free [lreplace $free $nearest $nearest]
  }
  set result {}
  foreach y $free {
    set band {}
    foreach entry $entries {
      if {abs([lindex $entry 2] - $y) <= $pitch / 2} {
        lappend band $entry
      }
    }
    if {$band eq {}} {
      set band $entries
    }
    lappend result [list [median_x $band] $y]
  }
  puts "spares: slots at a pitch of [format %.2f [ord::dbu_to_microns [expr {round($pitch)}]]] um"
  return $result
}

if {[info exists ::env(SPARE_SPREAD)] && $::env(SPARE_SPREAD) eq "height"} {
  set others {}
  dict for {clock clock_points} $points {
    if {$clock ne $main_clock} {
      lappend others {*}$clock_points
    }
  }
  dict set points $main_clock [height_anchors [dict get $cells $main_clock] \
    [llength [dict get $points $main_clock]] $others]
} elseif {[info exists ::env(SPARE_SPREAD)] && $::env(SPARE_SPREAD) ne "area"} {
  error "spares: SPARE_SPREAD is '$::env(SPARE_SPREAD)', not area or height"
}

# With SPARE_REACH_GROUPS set, that many of the main clock's groups move,
# one at a time, from where they stand nearest another group to the logic
# cell farthest from every group. A cell that global placement left over a
# macro doesn't count, since legalization moves it into the rows.
proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

set reach_groups 0
if {[info exists ::env(SPARE_REACH_GROUPS)]} {
  set reach_groups $::env(SPARE_REACH_GROUPS)
}
if {$reach_groups > 0} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set candidates {}
  foreach entry [dict get $cells $main_clock] {
    lassign $entry inst x y
    set over 0
    foreach box $macros {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        set over 1
        break
      }
    }
    if {!$over} {
      lappend candidates [list $x $y]
    }
  }
  for {set move 0} {$move < $reach_groups} {incr move} {
    set main [dict get $points $main_clock]
    set others {}
    dict for {clock clock_points} $points {
      if {$clock ne $main_clock} {
        lappend others {*}$clock_points
      }
    }
    set crowded 0
    set crowded_distance {}
    for {set index 0} {$index < [llength $main]} {incr index} {
      foreach other [concat [lreplace $main $index $index] $others] {
        set gap [distance [lindex $main $index] $other]
        if {$crowded_distance eq {} || $gap < $crowded_distance} {
          set crowded $index
          set crowded_distance $gap
        }
      }
    }
    set from [lindex $main $crowded]
    set main [lreplace $main $crowded $crowded]
    set farthest {}
    set farthest_distance -1
    foreach candidate $candidates {
      set nearest {}
      foreach point [concat $main $others] {
        set gap [distance $candidate $point]
        if {$nearest eq {} || $gap < $nearest} {
          set nearest $gap
        }
      }
      if {$nearest > $farthest_distance} {
        set farthest_distance $nearest
        set farthest $candidate
      }
    }
    lappend main $farthest
    dict set points $main_clock $main
    puts [format "spares: group moved from (%.1f, %.1f), %.1f um from another, to (%.1f, %.1f), %.1f um from every group" \
      [ord::dbu_to_microns [lindex $from 0]] [ord::dbu_to_microns [lindex $from 1]] \
      [ord::dbu_to_microns $crowded_distance] \
      [ord::dbu_to_microns [lindex $farthest 0]] [ord::dbu_to_microns [lindex $farthest 1]] \
      [ord::dbu_to_microns $farthest_distance]]
  }
}

# Free sites
# Each row segment keeps a list of taken spans: fixed cells, blockages and
# the spares placed so far. Logic cells are not legal yet and don't count.
set segments {}
set by_y {}
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  dict set segments [$row getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [$row getOrient] [$site getWidth] {}]
  dict lappend by_y [$box yMin] [$row getName]
  set row_height [$site getHeight]
}
proc take {segments by_y row_height x_min y_min x_max y_max} {
  set base [lindex [lsort -integer [dict keys $by_y]] 0]
  set first [expr {$base + (($y_min - $base) / $row_height) * $row_height}]
  for {set y $first} {$y < $y_max} {incr y $row_height} {
    if {![dict exists $by_y $y]} {
      continue
    }
    foreach name [dict get $by_y $y] {
      lassign [dict get $segments $name] row_x_min row_y_min row_x_max row_y_max orient site taken
      if {$x_min < $row_x_max && $x_max > $row_x_min} {
        lappend taken [list $x_min $x_max]
        dict set segments $name [list $row_x_min $row_y_min $row_x_max $row_y_max $orient $site $taken]
      }
    }
  }
  return $segments
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    set segments [take $segments $by_y $row_height [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set segments [take $segments $by_y $row_height [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The free site nearest a point for a cell of the given width, searched in
# rows within 20 um of the point
proc nearest_site {segments x y width} {
  set best {}
  set best_cost 0
  set reach [ord::microns_to_dbu 20.0]
  dict for {name segment} $segments {
    lassign $segment row_x_min row_y_min row_x_max row_y_max orient site taken
    set dy [expr {abs($row_y_min - $y)}]
    if {$dy > $reach} {
      continue
    }
    set spans [lsort -integer -index 0 $taken]
    set free {}
    set cursor $row_x_min
    foreach span $spans {
      lassign $span span_min span_max
      if {$span_min > $cursor} {
        lappend free [list $cursor $span_min]
      }
      set cursor [expr {max($cursor, $span_max)}]
    }
    if {$cursor < $row_x_max} {
      lappend free [list $cursor $row_x_max]
    }
    foreach gap $free {
      lassign $gap gap_min gap_max
      set low [expr {$row_x_min + (($gap_min - $row_x_min + $site - 1) / $site) * $site}]
      set high [expr {$row_x_min + (($gap_max - $width - $row_x_min) / $site) * $site}]
      if {$high < $low} {
        continue
      }
      set target [expr {$row_x_min + (($x - $row_x_min) / $site) * $site}]
      set place [expr {min(max($target, $low), $high)}]
      set cost [expr {abs($place - $x) + $dy}]
      if {$best eq {} || $cost < $best_cost} {
        set best [list $place $row_y_min $orient]
        set best_cost $cost
      }
    }
  }
  if {$best eq {}} {
    error "spares: no free site within 20 um of ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
  }
  return $best
}

# Groups
# The spares are fixed where they are made, so that the legalizer moves the
# logic around them. Left movable, the groups in the top's band were pushed
# up to 100 um into the spine, because the band is full after placement.
set scan_en [port_net $block scan_en]
set group 0
set spares 0
foreach {clock count} $::env(SPARE_GROUPS) {
  set clock_net [port_net $block $clock]
  foreach point [dict get $points $clock] {
    lassign $point anchor_x anchor_y
    set prefix [format "spare_g%02d" $group]
    set low [odb::dbNet_create $block ${prefix}_low]
    foreach {function cell number} $spare_group {
      set master [$db findMaster ${cell}_ASAP7_75t_R]
      if {$master eq "NULL"} {
        error "spares: no cell $cell"
      }
      for {set index 0} {$index < $number} {incr index} {
        set inst [odb::dbInst_create $block $master ${prefix}_$function$index]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          set pin [$mterm getName]
          if {[$iterm isSpecial] || [$mterm getSigType] in {POWER GROUND}} {
            continue
          }
          if {$function eq "flop"} {
            switch $pin {
              CLK { $iterm connect $clock_net }
              SE { $iterm connect $scan_en }
              D { $iterm connect $low }
            }
          } elseif {$function eq "tielo" && $pin eq "L"} {
            $iterm connect $low
          } elseif {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }

        set width [$master getWidth]
        lassign [nearest_site $segments $anchor_x $anchor_y $width] x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set segments [take $segments $by_y $row_height $x $y [expr {$x + $width}] [expr {$y + [$master getHeight]}]]
        if {$function ne "flop"} {
          $inst setDoNotTouch 1
        }
        incr spares
      }
    }
    $low setDoNotTouch 1
    incr group
  }
}

global_connect
puts "spares: $group groups, $spares cells"
