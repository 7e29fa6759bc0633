# Metal-only ECO on the routed database of a level

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_spares.tcl]

set start_time [clock seconds]

# Start database
# 6_final.odb is the database that the release DEF, GDS and SPEF were
# written from, so the ECO starts from exactly the layout that the frozen
# check compares against, and its SPEF times the change beforehand.
set base $::env(ECO_BASE_RESULTS)
read_db $base/6_final.odb
read_sdc $base/6_final.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base/6_final.spef
}
source $::env(FASTROUTE_TCL)

set before [dict create]
foreach corner $::env(CORNERS) {
  dict set before setup $corner [worst_slack -max -corner $corner]
  dict set before hold $corner [worst_slack -min -corner $corner]
}

# Worst setup path of the level, to be timed again after the change
set setup_corner [lindex $::env(CORNERS) 0]
set worst_path [lindex [find_timing_paths -path_delay max -corner $setup_corner -group_path_count 1 -sort_by_slack] 0]
set worst_before [list [get_full_name [get_property $worst_path startpoint]] \
  [get_full_name [get_property $worst_path endpoint]] [get_property $worst_path slack]]

# Edits
global_route -start_incremental
source $::env(ECO_CHANGE)
eco_done
if {[dict size $::eco_touched] == 0} {
  error "eco: $::env(ECO_CHANGE) makes no change"
}

# Only the nets whose pins changed lose their wires. The new nets have none.
set block [ord::get_db_block]
dict for {name net} $::eco_touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $::eco_touched] nets to route: [join [dict keys $::eco_touched] {, }]"
global_route -end_incremental

# Detailed route
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# The router can stop on DRT-1231 (a pin without access point) on a net
# that was not edited. Such nets lose their wires too and the route runs
# once more.
if {[catch {detailed_route {*}$route_args} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set blocked {}
  foreach word [regexp -all -inline {[^\s,;:'"]+} $message] {
    set net [$block findNet $word]
    if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
        set net [[$inst findITerm $pin_name] getNet]
      }
    }
    if {$net ne "NULL" && [lsearch -exact $blocked [$net getName]] < 0} {
      lappend blocked [$net getName]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  if {[llength $blocked] == 0} {
    error "eco: DRT-1231 names no net of the design: $message"
  }
  puts "eco: DRT-1231, routing again without the wires of [join $blocked {, }]"
  detailed_route {*}$route_args
}

if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
if {$antenna_nets > 0} {
  error "eco: $antenna_nets nets break the antenna rules"
}

# Outputs for the stock final report and GDS merge
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc

set record [open $::env(REPORTS_DIR)/eco_changes.tcl w]
puts $record [list set eco_changes $::eco_changes]
puts $record [list set eco_before $before]
puts $record [list set eco_nets [dict keys $::eco_touched]]
puts $record [list set eco_gates $::eco_gates]
puts $record [list set eco_watched $::eco_watched]
puts $record [list set eco_worst_before $worst_before]
puts $record [list set eco_seconds [expr {[clock seconds] - $start_time}]]
close $record
puts "eco: done in [expr {[clock seconds] - $start_time}] s"
