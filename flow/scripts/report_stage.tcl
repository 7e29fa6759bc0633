# Timing and size of a saved stage, at both corners
#
# Parasitics are the extracted ones where the stage has them, else estimates
# from placement with clock wires taken as M5.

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
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
    continue
  }
  incr cells
  if {[string match SDFH* $master] || [string match DFF* $master]} {
    incr flops
  }
  if {[string match hold* [$inst getName]]} {
    incr buffers
  }
}
puts "cells $cells (flops $flops, hold buffers $buffers)"

foreach corner {slow fast} {
  puts "$corner setup: worst [format %.1f [worst_slack -max -corner $corner]] total [format %.1f [total_negative_slack -max -corner $corner]]"
  puts "$corner hold: worst [format %.1f [worst_slack -min -corner $corner]] total [format %.1f [total_negative_slack -min -corner $corner]]"
}
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
