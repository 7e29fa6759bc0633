# deliberate test bug: a copy of a top's placed layout with every spare
# group of the south half of the core moved into the top row, at the same x

read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

set top_row "NULL"
foreach row [$block getRows] {
  if {$top_row eq "NULL" || [[$row getBBox] yMin] > [[$top_row getBBox] yMin]} {
    set top_row $row
  }
}
set top_y [[$top_row getBBox] yMin]

set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
set moved 0
dict for {group cells} $groups {
  set sum 0.0
  foreach inst $cells {
    set sum [expr {$sum + [[$inst getBBox] yCenter]}]
  }
  if {$sum / [llength $cells] >= $middle} {
    continue
  }
  foreach inst $cells {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [lindex [$inst getLocation] 0] $top_y
    $inst setOrient [$top_row getOrient]
    $inst setPlacementStatus $status
  }
  incr moved
}
puts "moved $moved of [dict size $groups] spare groups to y [ord::dbu_to_microns $top_y]"
write_db $::env(FAULT_OUT)
