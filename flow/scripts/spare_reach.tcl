# Reach of the spare groups: for every logic cell of a placed or routed
# level, the Manhattan distance from its centre to the centre of the nearest
# spare group of its clock domain is what a metal-only change would have to
# wire. Reported for the whole level and for each named region.
#
# SPARE_REACH_DB       database to read
# SPARE_REACH_REGIONS  optional: name x_min y_min x_max y_max ... in um; a
#                      cell counts in the first region that holds its centre
# SPARE_REACH_OUT      report file

read_db $::env(SPARE_REACH_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc logic_cell {master} {
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  foreach pattern {TAPCELL* FILLER* DECAP* TIE*} {
    if {[string match $pattern [$master getName]]} {
      return 0
    }
  }
  return 1
}

# Group centres, as the mean of their cells' centres
set sums [dict create]
set cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {double([$box xCenter]) / $units}]
  set y [expr {double([$box yCenter]) / $units}]
  if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
    if {[dict exists $sums $group]} {
      lassign [dict get $sums $group] sx sy n
    } else {
      lassign {0.0 0.0 0} sx sy n
    }
    dict set sums $group [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    continue
  }
  if {[logic_cell [$inst getMaster]]} {
    lappend cells [list [$inst getName] $x $y]
  }
}
if {[dict size $sums] == 0} {
  error "spare_reach: [$block getName] holds no spare group"
}
if {[llength $cells] == 0} {
  error "spare_reach: [$block getName] holds no logic cell"
}
set centres {}
dict for {group sum} $sums {
  lassign $sum sx sy n
  lappend centres [list $group [expr {$sx / $n}] [expr {$sy / $n}]]
}

set regions {}
if {[info exists ::env(SPARE_REACH_REGIONS)]} {
  set regions $::env(SPARE_REACH_REGIONS)
  if {[llength $regions] % 5 != 0} {
    error "spare_reach: SPARE_REACH_REGIONS needs name x_min y_min x_max y_max per region"
  }
}
proc region_of {regions x y} {
  foreach {name x_min y_min x_max y_max} $regions {
    if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
      return $name
    }
  }
  return other
}

# Distances by region
set by_region [dict create]
foreach cell $cells {
  lassign $cell name x y
  set best {}
  set best_group {}
  foreach centre $centres {
    lassign $centre group gx gy
    set distance [expr {abs($x - $gx) + abs($y - $gy)}]
    if {$best eq {} || $distance < $best} {
      set best $distance
      set best_group $group
    }
  }
  set entry [list $best $name $best_group]
  dict lappend by_region all $entry
  if {$regions ne {}} {
    dict lappend by_region [region_of $regions $x $y] $entry
  }
}

set stream [open $::env(SPARE_REACH_OUT) w]
puts $stream "# Reach of the spare groups of [$block getName] ([dict size $sums] groups,\
  [llength $cells] logic cells), by flow/scripts/spare_reach.tcl from $::env(SPARE_REACH_DB)"
puts $stream [format "%-12s %7s %7s %9s %9s %9s %9s  %s" region cells groups median_um p95_um max_um mean_um farthest]
set order all
foreach {name x_min y_min x_max y_max} $regions {
  lappend order $name
}
if {[dict exists $by_region other]} {
  lappend order other
}
foreach region $order {
  if {![dict exists $by_region $region]} {
    puts $stream [format "%-12s %7d" $region 0]
    continue
  }
  set entries [lsort -real -index 0 [dict get $by_region $region]]
  set count [llength $entries]
  set total 0.0
  set nearest [dict create]
  foreach entry $entries {
    set total [expr {$total + [lindex $entry 0]}]
    dict set nearest [lindex $entry 2] 1
  }
  lassign [lindex $entries end] worst worst_name worst_group
  puts $stream [format "%-12s %7d %7d %9.1f %9.1f %9.1f %9.1f  %s (%s)" $region $count \
    [dict size $nearest] \
    [lindex $entries [expr {$count / 2}] 0] \
    [lindex $entries [expr {int(0.95 * ($count - 1))}] 0] \
    $worst [expr {$total / $count}] $worst_name $worst_group]
}
close $stream
puts "spare_reach: [$block getName], report in $::env(SPARE_REACH_OUT)"
