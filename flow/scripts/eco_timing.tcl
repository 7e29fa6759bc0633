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

# Spares and their distance to the logic they serve
if {[info exists eco_gates] && [llength $eco_gates] > 0} {
  line $report "spare" "function" "placed for" "distance (um)"
  foreach gate $eco_gates {
    lassign $gate spare function near distance
    line $report $spare $function $near $distance
  }
  puts $report ""
}

# The start's worst setup path and the paths that the change file watches
proc path_slack {from to corner} {
  set start [get_pins -quiet $from]
  if {[llength $start] == 0} {
    set start [get_ports -quiet $from]
  }
  set end [get_pins -quiet $to]
  if {[llength $end] == 0} {
    set end [get_ports -quiet $to]
  }
  set path [lindex [find_timing_paths -from $start -to $end -path_delay max -corner $corner] 0]
  if {$path eq ""} {
    error "eco: the path from $from to $to is not found after the change"
  }
  return [slack_text [get_property $path slack]]
}

set watched {}
if {[info exists eco_worst_before]} {
  lappend watched $eco_worst_before
}
if {[info exists eco_watched]} {
  lappend watched {*}$eco_watched
}
if {[llength $watched] > 0} {
  line $report "setup path, $setup_corner" "before (ps)" "after (ps)"
  foreach path $watched {
    lassign $path from to slack_before
    line $report "$from to $to" [format %.1f $slack_before] [path_slack $from $to $setup_corner]
  }
  puts $report ""
}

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
