# Meter bank ports
#
# Every signal port is on the east edge, which faces the spine of the top.
# The top mirrors the east banks (MY), which keeps the order along the edge.
# Each bus keeps its bits together and in order.

set names {}
foreach port [get_ports *] {
  lappend names [get_full_name $port]
}
set_io_pin_constraint -region right:* -pin_names $names

set buses {}
foreach name $names {
  if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
    dict lappend buses $bus $name
  }
}
dict for {bus bits} $buses {
  set_io_pin_constraint -group -order -pin_names [lsort -dictionary $bits]
}
