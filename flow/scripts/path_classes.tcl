# Worst functional path of each class of a saved stage at the slow corner

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
# CLASSES_SDC, when set, names other constraints, such as another grade's
if {[info exists ::env(CLASSES_SDC)] && $::env(CLASSES_SDC) ne ""} {
  read_sdc $::env(CLASSES_SDC)
} else {
  read_sdc $::env(RESULTS_DIR)/$::env(STAGE).sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(STAGE) ne "3_place"} {
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
}
if {[file exists $::env(STAGE_SPEF)]} {
  read_spef $::env(STAGE_SPEF)
} else {
  estimate_parasitics -placement
}
# Other constraints put their port budgets at the built tree's mean arrival,
# as the flow does after its tree, once the clocks and wires are in.
if {[info exists ::env(CLASSES_SDC)] && $::env(CLASSES_SDC) ne "" && $::env(STAGE) ne "3_place"} {
  set ::clock_tree_built 1
  read_sdc $::env(CLASSES_SDC)
  set_propagated_clock [all_clocks]
}

# Functional mode: the chains are at rest
set_case_analysis 0 [get_ports scan_en]

# Each line of the class file: name | from | through | to, where each field is
# a list of pin or port patterns, or - for none
set classes {}
set file [open $::env(PATH_CLASSES)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set fields [lmap field [split $line |] {string trim $field}]
  if {[llength $fields] != 4} {
    error "path class line without four fields: $line"
  }
  lappend classes $fields
}
close $file

proc objects {patterns} {
  set found {}
  foreach pattern $patterns {
    set pins [get_pins -quiet $pattern]
    set ports [get_ports -quiet $pattern]
    if {[llength $pins] + [llength $ports] == 0} {
      error "no pin or port matches $pattern"
    }
    lappend found {*}$pins {*}$ports
  }
  return $found
}

set period [get_property [get_clocks core_clk] period]
puts [format "%-28s %9s %9s  %s" class slack excess "worst path"]
foreach class $classes {
  lassign $class name from through to
  set args {}
  if {$from ne "-"} {
    lappend args -from [objects $from]
  }
  if {$through ne "-"} {
    lappend args -through [objects $through]
  }
  if {$to ne "-"} {
    lappend args -to [objects $to]
  }
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts [format "%-28s %9s %9s  %s" $name - - "no constrained path"]
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set excess [expr {$slack < 0 ? -$slack : 0.0}]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "%-28s %9.1f %9.1f  %s -> %s (%d pins)" $name $slack $excess $start $end [llength [get_property $path points]]]
}
puts "period [format %.0f $period] ps"
