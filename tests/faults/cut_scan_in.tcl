# deliberate test bug: a copy of a stitched netlist with one scan flop's SI left open

lassign $argv source target

set handle [open $source]
set lines [split [read $handle] "\n"]
close $handle

set flops {}
for {set index 0} {$index < [llength $lines]} {incr index} {
  if {[regexp {^\s*SDFH\S+\s+(\S+)} [lindex $lines $index] -> name]} {
    lappend flops [list $index $name]
  }
}
if {[llength $flops] == 0} {
  puts stderr "no scan flops in $source"
  exit 1
}

# The flop in the middle of the netlist is cut, so that one chain breaks part
# way along.
lassign [lindex $flops [expr {[llength $flops] / 2}]] index name
set cut 0
while {!$cut && $index < [llength $lines]} {
  set line [lindex $lines $index]
  if {[regsub {\.SI\([^()]*\)} $line {.SI()} line]} {
    lset lines $index $line
    set cut 1
  }
  incr index
}
if {!$cut} {
  puts stderr "no SI connection on $name"
  exit 1
}

set handle [open $target w]
puts -nonewline $handle [join $lines "\n"]
close $handle
puts "scan input of $name left open in $target"
