# Abstract views of a routed level

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# Each corner is written in a session of its own, since with two corners
# loaded the fast view took the slow clock-to-output. The SDC has no driving
# cell, which would otherwise add its delay to every arc of the view.
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNER_NAME) $::env(VIEW_OUT)

if {[info exists ::env(LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}
