# Port placement

set names {}
foreach port [get_ports *] {
  lappend names [get_full_name $port]
}
set_io_pin_constraint -region right:* -pin_names $names

# Buses in bit order
set buses {}
foreach name $names {
  if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
    dict lappend buses $bus $name
  }
}
dict for {bus bits} $buses {
  set_io_pin_constraint -group -order -pin_names [lsort -dictionary $bits]
}
