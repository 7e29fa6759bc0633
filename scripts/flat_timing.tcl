# Flat timing of the top with its bank instances, one mode at one corner

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode [setting MODE]
set corner [setting CORNER]

# Libraries and netlists
# The bank is linked from its own netlist, not from its abstract, so that
# every path into and out of a bank runs to its real flops.
foreach lef [setting LEF_FILES] {
  read_lef $lef
}
foreach lib [setting LIB_FILES] {
  read_liberty $lib
}
foreach netlist [list [setting BANK_NETLIST] [setting TOP_NETLIST]] {
  if {$netlist ne ""} {
    read_verilog $netlist
  }
}
link_design -hier [setting DESIGN]

# Parasitics
# Each bank instance takes the bank's own extraction under its own path.
read_spef [setting TOP_SPEF]
foreach instance [setting BANK_INSTANCES] {
  read_spef -path $instance [setting BANK_SPEF]
}

# Constraints
# The port budgets of the SDC count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc [setting SDC_FILE]
set_propagated_clock [all_clocks]

# Worst paths
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]

# A bank read under a wrong path would be timed with ideal wires, so every
# loaded net must have parasitics.
source [file join [file dirname [info script]] annotation.tcl]
set failures 0
set missing [unannotated_drivers]
if {[llength $missing] > 0} {
  puts "FAIL $mode $corner parasitics: [llength $missing] loaded drivers without them, [lrange $missing 0 4]"
  incr failures
} else {
  puts "PASS $mode $corner parasitics: every loaded driver annotated"
}

foreach {name slack total} [list setup $setup $setup_total hold $hold $hold_total] {
  if {$slack eq "" || $slack < 0} {
    set verdict FAIL
    incr failures
  } else {
    set verdict PASS
  }
  puts [format "%s %s %s %s worst %.1f ps, total negative %.1f ps" $verdict $mode $corner $name $slack $total]
}

if {$failures == 0} {
  puts "FLAT TIMING PASS $mode $corner"
} else {
  puts "FLAT TIMING FAIL $mode $corner"
  exit 1
}
