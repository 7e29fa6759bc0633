# Timing and size of a saved stage

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
read_sdc $::env(RESULTS_DIR)/$::env(STAGE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(STAGE) ne "3_place"} {
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
}
if {[file exists $::env(STAGE_SPEF)]} {
  read_spef -corner slow $::env(STAGE_SPEF)
  read_spef -corner fast $::env(STAGE_SPEF)
} else {
  estimate_parasitics -placement
}

report_design_area
set cells 0
set flops 0
set buffers 0
set area 0.0
set hold_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
    continue
  }
  incr cells
  set cell_area [expr {[ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
  if {![[$inst getMaster] isBlock]} {
    set area [expr {$area + $cell_area}]
  }
  if {[string match SDFH* $master] || [string match DFF* $master]} {
    incr flops
  }
  if {[string match hold* [$inst getName]]} {
    incr buffers
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
puts "cells $cells (flops $flops, hold buffers $buffers)"
puts [format "standard cell area %.1f um2, hold buffers %.1f um2 (%.1f%%)" $area $hold_area [expr {100.0 * $hold_area / $area}]]

# Clock arrivals at register and macro clock pins
if {$::env(STAGE) ne "3_place"} {
  foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 1
    report_clock_skew -corner $corner -digits 1
  }
}

foreach corner {slow fast} {
  puts "$corner setup: worst [format %.1f [worst_slack -max -corner $corner]] total [format %.1f [total_negative_slack -max -corner $corner]]"
  puts "$corner hold: worst [format %.1f [worst_slack -min -corner $corner]] total [format %.1f [total_negative_slack -min -corner $corner]]"
}
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
