# Slack at the ECO's load pins before and after the change

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source $::env(REPORTS_DIR)/eco_changes.tcl

set setup_corner [lindex $::env(CORNERS) 0]
set hold_corner [lindex $::env(CORNERS) end]
set report [open $::env(ECO_TIMING_REPORT) w]

proc line {report args} {
  puts $report [join $args " | "]
  puts [join $args " | "]
}

proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    error "eco: a changed pin has no timed path after the change"
  }
  return [format %.1f $value]
}

# Changed pins
line $report "load pin" "spares" "setup before (ps)" "setup after (ps)" "hold before (ps)" "hold after (ps)"
set failed 0
foreach change $eco_changes {
  set pin [get_pins [dict get $change pin]]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  line $report [dict get $change pin] [join [dict get $change spares] " "] \
    [format %.1f [dict get $change setup]] [slack_text $setup] \
    [format %.1f [dict get $change hold]] [slack_text $hold]
  if {$setup < 0 || $hold < 0} {
    set failed 1
  }
}
puts $report ""

# Whole level
line $report "worst slack" "before (ps)" "after (ps)"
foreach corner $::env(CORNERS) {
  line $report "setup, $corner" [format %.1f [dict get $eco_before setup $corner]] \
    [format %.1f [worst_slack -max -corner $corner]]
  line $report "hold, $corner" [format %.1f [dict get $eco_before hold $corner]] \
    [format %.1f [worst_slack -min -corner $corner]]
}
puts $report ""
puts $report "nets whose pins changed: [join $eco_nets {, }]"
puts $report "edit and route: $eco_seconds s"
close $report

if {$failed} {
  error "eco: a changed pin misses setup or hold"
}

# Paths through the change at the corners that bind them
foreach change $eco_changes {
  report_checks -through [get_pins [dict get $change pin]] -path_delay max -corner $setup_corner -digits 1
  report_checks -through [get_pins [dict get $change pin]] -path_delay min -corner $hold_corner -digits 1
}
