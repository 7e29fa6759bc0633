# deliberate test bug: a copy of the strip's placed layout with lane 0's
# output valid register moved into lane 3's quarter, beside lane 3's own

read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set moved "NULL"
set beside "NULL"
foreach inst [$block getInsts] {
  if {[string match {u_return.lane_valid\\\[0\\\]*} [$inst getName]]} {
    set moved $inst
  } elseif {[string match {u_return.lane_valid\\\[3\\\]*} [$inst getName]]} {
    set beside $inst
  }
}
if {$moved eq "NULL" || $beside eq "NULL"} {
  error "no output valid register of lane 0 or 3"
}
lassign [$beside getLocation] x y
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
$moved setLocation $x [expr {$y + 2 * $row_height}]
puts "moved [$moved getName] to ([ord::dbu_to_microns $x], [ord::dbu_to_microns [expr {$y + 2 * $row_height}]])"
write_db $::env(FAULT_OUT)
