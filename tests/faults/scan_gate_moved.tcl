# deliberate test bug: a copy of a top's placed layout with chain 0's
# scan_out gate moved 25 to 60 um away, to the first place (along its row
# east, then west, then up and down its column) where it keeps 2 um clear
# of every macro, so that only the gate's distance is wrong

read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set gate [$block findInst scan_out_0_gate]
if {$gate eq "NULL"} {
  error "scan_gate_moved: no scan_out_0_gate in $::env(FAULT_DB)"
}
lassign [$gate getLocation] x y
set width [[$gate getMaster] getWidth]
set halo [ord::microns_to_dbu 2.0]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
proc clear_of_macros {x0 y0 x1 y1} {
  global macros halo
  foreach box $macros {
    if {$x1 + $halo > [$box xMin] && $x0 - $halo < [$box xMax]
        && $y1 + $halo > [$box yMin] && $y0 - $halo < [$box yMax]} {
      return 0
    }
  }
  return 1
}
set chosen "NULL"
foreach um {25 30 35 40 45 50 55 60} {
  set far [ord::microns_to_dbu $um]
  foreach move [list [list $far 0] [list [expr {-$far}] 0] [list 0 $far] [list 0 [expr {-$far}]]] {
    lassign $move dx dy
    set want_x [expr {$x + $dx}]
    set want_y [expr {$y + $dy}]
    foreach row [$block getRows] {
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set new_x [expr {[$box xMin] + (($want_x - [$box xMin]) / $site) * $site}]
      if {[$box yMin] <= $want_y && $want_y < [$box yMax]
          && [$box xMin] <= $new_x && $new_x + $width <= [$box xMax]
          && [clear_of_macros $new_x [$box yMin] [expr {$new_x + $width}] [$box yMax]]} {
        set chosen [list $row $new_x]
        break
      }
    }
    if {$chosen ne "NULL"} {
      break
    }
  }
  if {$chosen ne "NULL"} {
    break
  }
}
if {$chosen eq "NULL"} {
  error "scan_gate_moved: no row 25 to 60 um from the gate clear of the macros"
}
lassign $chosen chosen new_x
set new_y [[$chosen getBBox] yMin]
set status [$gate getPlacementStatus]
$gate setPlacementStatus PLACED
$gate setLocation $new_x $new_y
$gate setOrient [$chosen getOrient]
$gate setPlacementStatus $status
puts [format "scan_gate_moved: scan_out_0_gate from (%.2f, %.2f) to (%.2f, %.2f) um" \
  [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $new_x] [ord::dbu_to_microns $new_y]]
write_db $::env(FAULT_OUT)
