# deliberate test bug: a copy of a final netlist in which the buffer or clock gate at one macro clock pin is fed from the clock port

lassign $argv source target instance pin port

set handle [open $source]
set statements [split [read $handle] ";"]
close $handle

# the macro's clock net, then the buffer or clock gate that drives it
set net ""
foreach statement $statements {
  if {[regexp "\\s\\\\?[string map {. \\.} $instance]\\s+\\(" $statement]
      && [regexp "\\.$pin\\((\[^()\]+)\\)" $statement -> net]} {
    break
  }
}
if {$net eq ""} {
  puts stderr "no $instance with a $pin connection in $source"
  exit 1
}

set moved 0
for {set index 0} {$index < [llength $statements]} {incr index} {
  set statement [lindex $statements $index]
  set escaped [string map {. \\. \[ \\\[ \] \\\]} $net]
  if {[regexp "\\.Y\\($escaped\\)" $statement]} {
    regsub {\.A\([^()]*\)} $statement ".A($port)" statement
  } elseif {[regexp "\\.GCLK\\($escaped\\)" $statement]} {
    regsub {\.CLK\([^()]*\)} $statement ".CLK($port)" statement
  } else {
    continue
  }
  lset statements $index $statement
  set moved 1
  break
}
if {!$moved} {
  puts stderr "no buffer or clock gate drives $net in $source"
  exit 1
}

set handle [open $target w]
puts -nonewline $handle [join $statements ";"]
close $handle
puts "the cell driving $net ($instance/$pin) now takes $port in $target"
