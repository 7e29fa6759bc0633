# deliberate test bug: a copy of a routed top netlist with its scan_out gates changed
# usage: tclsh scan_out_gate.tcl drop|late CHAIN|all SOURCE TARGET
#
# drop: the chain's gate is left out and its port is driven straight from
# the chain's end, as before the gates.
# late: the gate's enable also waits for a flop that samples scan_en on
# core_clk, so scan_out rises one clock after scan_en. Shift mode holds
# scan_en high, so the flush alone sees nothing.

lassign $argv mode chains source target
if {$mode ni {drop late} || $target eq ""} {
  puts stderr "usage: tclsh scan_out_gate.tcl drop|late CHAIN|all SOURCE TARGET"
  exit 2
}
if {$chains eq "all"} {
  set chains {0 1 2 3 4 5 6 7}
}

set handle [open $source]
set text [read $handle]
close $handle

foreach chain $chains {
  set pattern "\\s(\\S+)\\s+scan_out_${chain}_gate\\s*\\((\[^;\]*)\\);"
  if {![regexp -indices $pattern $text span]} {
    puts stderr "no scan_out_${chain}_gate in $source"
    exit 1
  }
  set statement [string range $text {*}$span]
  regexp $pattern $statement -> master pins
  if {![string match AND2* $master]} {
    puts stderr "scan_out_${chain}_gate is a $master"
    exit 1
  }
  foreach pin {A B Y} {
    if {![regexp "\\.$pin\\(\\s*(\[^()\]*?)\\s*\\)" $pins -> net($pin)]} {
      puts stderr "scan_out_${chain}_gate has no $pin connection"
      exit 1
    }
  }
  if {$mode eq "drop"} {
    set replacement "\n assign $net(Y) = $net(A);"
  } else {
    set late scan_out_${chain}_enable_late
    set replacement [join [list "" \
      " wire ${late}_n;" \
      " wire $late;" \
      " DFFHQNx1_ASAP7_75t_R ${late}_flop (.CLK(core_clk), .D($net(B)), .QN(${late}_n));" \
      " INVx1_ASAP7_75t_R ${late}_inverter (.A(${late}_n), .Y($late));" \
      " AND3x1_ASAP7_75t_R scan_out_${chain}_gate (.A($net(A)), .B($net(B)), .C($late), .Y($net(Y)));"] "\n"]
  }
  set text [string replace $text {*}$span $replacement]
  puts "scan_out_${chain}_gate: $mode"
}

set handle [open $target w]
puts -nonewline $handle $text
close $handle
