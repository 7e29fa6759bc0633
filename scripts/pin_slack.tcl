# Setup or hold slack at named pins of a routed level, on sign-off's netlist and parasitics

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "pin_slack: $name is not set"
  }
  return $::env($name)
}

foreach lef [setting LEF_FILES] {
  read_lef $lef
}
foreach lib [setting LIB_FILES] {
  read_liberty $lib
}
read_verilog [setting NETLIST]
link_design [setting DESIGN]
read_spef [setting SPEF_FILE]
set ::clock_tree_built 1
read_sdc [setting SDC_FILE]
set_propagated_clock [all_clocks]

# One line a pin; a pin that is missing or untimed stops the report
set check [setting CHECK]
set property [expr {$check eq "setup" ? "slack_max" : "slack_min"}]
foreach name [setting PINS] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "pin_slack: no single pin $name"
  }
  set slack [get_property $pin $property]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    error "pin_slack: $name is not timed for $check"
  }
  puts [format "SLACK %s %s %.1f" $check $name $slack]
}
